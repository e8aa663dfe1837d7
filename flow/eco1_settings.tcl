# Settings of the ECO 1 repair rounds
# They stand apart from the release's settings, which every stage of the
# release reads, so that the release's layout keeps its inputs.

# Setup slack that each repair round aims at. With one round at 0.0 (run
# eco1-02), repair read +0.068 ns on its own parasitics, and the extraction of
# the nets that it rerouted gave -0.092 ns on a new register's input. A second
# round now repairs on that extraction, and the margin covers the same kind of
# gap on the few nets that the second round reroutes. Only the new cells are
# repaired, and the release's worst path keeps its own slack.
set eco1_setup_margin 0.05
