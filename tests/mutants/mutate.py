#!/usr/bin/env python3
"""Write a copy of the RTL with one mutant, a sign-off survivor or a mutant of the load gates."""

import argparse
import pathlib
import re
import sys

# Each change is (file, pattern, replacement), and the pattern must match
# exactly once in the current RTL. A rename in the RTL therefore stops the
# copy instead of leaving an unmutated design. The numbers and wording follow
# the mutant list of sign-off run signoff-04 (mutants/mutants.csv), and those
# of 25 and 92 that of run signoff-06. A name that starts with eco1- carries
# the number from the check's run on the ECO 1 configuration of release 1.1
# (build/so-eco1-mutants-integ), whose draw is numbered differently.
MUTANTS = {
    "1": {
        "change": "u_apb_bridge.u_ack_sync.meta is never reset",
        "edits": [
            ("rtl/ecr_sync.sv", r"\Z",
             "\n// first stage without reset, for u_ack_sync only\n"
             "module ecr_sync_unreset #(\n"
             "  parameter logic RESET_VALUE = 1'b0\n"
             ") (\n"
             "  input  logic clk,\n"
             "  input  logic rst_n,\n"
             "  input  logic d,\n"
             "  output logic q\n"
             ");\n\n"
             "  logic meta;\n\n"
             "  always_ff @(posedge clk) begin\n"
             "    meta <= d;\n"
             "  end\n\n"
             "  always_ff @(posedge clk or negedge rst_n) begin\n"
             "    if (!rst_n) begin\n"
             "      q <= RESET_VALUE;\n"
             "    end else begin\n"
             "      q <= meta;\n"
             "    end\n"
             "  end\n\n"
             "endmodule\n"),
            ("rtl/ecr_apb_bridge.sv",
             r"ecr_sync(\s*#\(\s*\.RESET_VALUE\(1'b0\)\s*\)\s*u_ack_sync\b)",
             r"ecr_sync_unreset\1"),
        ],
    },
    "5": {
        "change": "u_canceller.g_lane[3].u_lane.product_tag is never reset",
        "edits": [
            ("rtl/ecr_lane.sv", r"\n\s*product_tag <= '0;", ""),
        ],
    },
    "25": {
        "change": "bit 1 of the drain count stuck at 1 in 'g_pair[PAIR].drain != 2'd0', in the logic of lane_enable",
        "edits": [
            ("rtl/ecr_canceller.sv",
             r"\(g_pair\[PAIR\]\.drain != 2'd0\)",
             r"({g_pair[PAIR].drain[1] | (PAIR == PAIR_MUTATED), g_pair[PAIR].drain[0]} != 2'd0)"),
        ],
    },
    "30": {
        "change": "'active && (phase == 3'd7)' inverted, in the logic of g_pair[p].drain",
        "edits": [
            ("rtl/ecr_canceller.sv",
             r"if \(active && \(phase == 3'd7\)\) begin(\s*drain <= 2'd3;)",
             r"if ((p == PAIR_MUTATED) ^ (active && (phase == 3'd7))) begin\1"),
        ],
    },
    "92": {
        "change": "'g_pair[PAIR].drain != 2'd0' inverted, in the logic of lane_enable",
        "edits": [
            ("rtl/ecr_canceller.sv",
             r"\(g_pair\[PAIR\]\.drain != 2'd0\)",
             r"((PAIR == PAIR_MUTATED) ^ (g_pair[PAIR].drain != 2'd0))"),
        ],
    },
    "94": {
        "change": "bit 0 of the value after 'drain <= drain - 2'd1;' inverted in 'drain <= 2'd3;'",
        "edits": [
            ("rtl/ecr_canceller.sv",
             r"(\bdrain <= 2'd3;\s*)end else if \(drain != 2'd0\) begin\s*"
             r"drain <= drain - 2'd1;\s*end",
             r"\1end else begin\n"
             r"          drain <= ((drain != 2'd0) ? drain - 2'd1 : drain)"
             r" ^ {1'b0, p == PAIR_MUTATED};\n"
             r"        end"),
        ],
    },
    "102": {
        "change": "bit 1 of the value after 'drain <= 2'd3;' stuck at 0",
        "edits": [
            ("rtl/ecr_canceller.sv", r"\bdrain <= 2'd3;",
             r"drain <= (p == PAIR_MUTATED) ? 2'd1 : 2'd3;"),
            ("rtl/ecr_canceller.sv", r"\bdrain <= drain - 2'd1;",
             r"drain <= (drain - 2'd1) & ((p == PAIR_MUTATED) ? 2'd1 : 2'd3);"),
        ],
    },
    "109": {
        "change": "u_ref_delay.broadcast_slot inverted as the condition of 'bcast <= {delayed1, delayed0};'",
        "edits": [
            ("rtl/ecr_ref_delay.sv",
             r"end else if \(broadcast_slot\) begin(\s*bcast <= \{delayed1, delayed0\};)",
             r"end else if (!broadcast_slot) begin\1"),
        ],
    },
    # Synthesis gives each bit group of the read multiplexer its own address
    # compares, and this mutant sits in the INTEG compare of bit 3. Bit 6 of
    # INTEG_ADDRESS is 0, so the stuck bit makes that compare fail at every
    # address, and bit 3 of an INTEG read falls to the default of zero. No
    # other address decodes as INTEG.
    "eco1-31": {
        "change": "u_apb_bridge.address[6] stuck at 1 in the INTEG compare of read_value bit 3, "
                  "so INTEG reads bit 3 as 0",
        "edits": [
            ("rtl/ecr_regs.sv",
             r"(INTEG_ADDRESS:\s*read_value = \{\{9\{integ\[22\]\}\}, )integ\};",
             r"\1integ[22:4], 1'b0, integ[2:0]};"),
        ],
    },
}

# Mutants of the load gates that release 2.0 adds. Sign-off does not draw them,
# so they have names instead of numbers. A register that loads a cycle early
# differs from release 1.1 for that cycle only, and a missing !rst_n term
# changes no value at all, because the registers reset asynchronously.
GATE_MUTANTS = {
    "gate_carry_slot2": {
        "change": "carry gate opens at local slot 2 instead of 3",
        "edits": [
            ("rtl/ecr_lane.sv",
             r"assign load_carry = \(active && \(phase == 3'd3\)\)",
             r"assign load_carry = (active && (phase == 3'd2))"),
        ],
    },
    "gate_operand_no_reset": {
        "change": "operand gate without the !rst_n term",
        "edits": [
            ("rtl/ecr_lane.sv",
             r"(assign load_operand = \(active && \(phase == 3'd7\)\)) \|\| !rst_n;",
             r"\1;"),
        ],
    },
    "gate_head_slot5": {
        "change": "regressor head gate opens at pair 0's local slot 5 instead of 6",
        "edits": [
            ("rtl/ecr_canceller.sv",
             r"assign load_head = \(g_pair\[0\]\.active && \(g_pair\[0\]\.phase == 3'd6\)\)",
             r"assign load_head = (g_pair[0].active && (g_pair[0].phase == 3'd5))"),
        ],
    },
    "gate_sum_branch": {
        "change": "sum slice 2 (lag 1, branch 0) opens at the write of branch 1",
        "edits": [
            ("rtl/ecr_lane.sv",
             r"\(combined_tag\[2:1\] == 2'\(s\)\)",
             r"(combined_tag[2:1] == 2'((s == 2) ? 3 : s))"),
        ],
    },
    "gate_clone_slot2": {
        "change": "broadcast clone gates open at central slot 2 instead of 3",
        "edits": [
            ("rtl/ecr_canceller.sv",
             r"assign load_broadcast = \(slot == 4'd3\)",
             r"assign load_broadcast = (slot == 4'd2)"),
        ],
    },
    "gate_read_inverted": {
        "change": "tap read gates open when the input equals the register",
        "edits": [
            ("rtl/ecr_canceller.sv",
             r"assign changed = \(lane_rdata\[l\] != rdata\)",
             r"assign changed = (lane_rdata[l] == rdata)"),
        ],
    },
    "gate_read_low_half": {
        "change": "tap read gates compare only the I half (bits 23:0)",
        "edits": [
            ("rtl/ecr_canceller.sv",
             r"assign changed = \(lane_rdata\[l\] != rdata\)",
             r"assign changed = (lane_rdata[l][23:0] != rdata[23:0])"),
        ],
    },
    "gate_tap_slot_only": {
        "change": "tap gates open in their slot whenever the lane is active, enabled update or not",
        "edits": [
            ("rtl/ecr_lane.sv",
             r"assign tap_enable = host_write \|\| \(update_fire && ",
             r"assign tap_enable = host_write || (active && "),
        ],
    },
    "gate_tap_priority": {
        "change": "the taps' AND-OR passes the update during a host write to the same tap",
        "edits": [
            ("rtl/ecr_lane.sv",
             r"(assign update_load = update_fire && \(phase == 3'\(k\)\)) && !host_write;",
             r"\1;"),
        ],
    },
    "gate_lane_drain2": {
        "change": "lane gates stay open for two cycles after local slot 7 instead of three",
        "edits": [
            ("rtl/ecr_canceller.sv", r"\bdrain <= 2'd3;", r"drain <= 2'd2;"),
        ],
    },
    # Two-cycle reads of the 512-word memories. Each breaks the schedule that
    # their multicycle paths rest on, while the zero-delay simulation still
    # reads the right words.
    "mcp_cor_read_slot2": {
        "change": "correlator memories read in slot 2, one cycle before the write that takes the data",
        "edits": [
            ("rtl/ecr_freq_loop.sv",
             r"assign read_slot = \(slot == 4'd1\);",
             r"assign read_slot = (slot == 4'd2);"),
        ],
    },
    "mcp_cap_read_before_write": {
        "change": "host capture reads allowed in slot 0, the slot before a capture write",
        "edits": [
            ("rtl/ecr_capture.sv",
             r"assign read_blocked = \(busy \|\| arm\) && \(\(slot == 4'd0\) \|\| \(slot == 4'd1\)\);",
             r"assign read_blocked = (busy || arm) && (slot == 4'd1);"),
        ],
    },
    "bridge_alive_preset": {
        "change": "the APB side's copy of the core's reset is reset to alive by the APB reset",
        "edits": [
            ("rtl/ecr_apb_bridge.sv",
             r"\.RESET_VALUE\(1'b0\)(\s*\)\s*u_core_alive_sync\s*\(\s*\.clk\(apb_clk\),\s*)\.rst_n\(1'b1\)",
             r".RESET_VALUE(1'b1)\1.rst_n(apb_rst_n)"),
        ],
    },
    "mcp_cap_take_early": {
        "change": "captured0 takes the read data one cycle after the access",
        "edits": [
            ("rtl/ecr_capture.sv",
             r"if \(read_due0\) begin(\s*captured0 <= memory_data0;)",
             r"if (read_pending0) begin\1"),
        ],
    },
    # The tap operand selected one slot ahead, as the 7.0 ns grade may take it
    # for the product path, here feeds the updater without forwarding a host
    # write made in that slot. The bench never writes a tap while the taps
    # adapt, so only the lanes on their own clocks in the inside checks see it.
    "tap_ahead_no_forward": {
        "change": "the updater adds its term to a copy of the tap taken one slot ahead, "
                  "which misses a host write in that slot",
        "edits": [
            ("rtl/ecr_lane.sv",
             r"(  assign next_tap = phase \+ 3'd1;\n)",
             r"\1\n  logic [47:0] selected_ahead;\n\n"
             r"  always_ff @(posedge lane_clk or negedge rst_n) begin\n"
             r"    if (!rst_n) begin\n"
             r"      selected_ahead <= '0;\n"
             r"    end else if (active) begin\n"
             r"      selected_ahead <= tap[next_tap];\n"
             r"    end\n"
             r"  end\n"),
            ("rtl/ecr_lane.sv",
             r"sum_i = 27'\(\$signed\(selected\[23:0\]\)\)",
             r"sum_i = 27'($signed(selected_ahead[23:0]))"),
            ("rtl/ecr_lane.sv",
             r"sum_q = 27'\(\$signed\(selected\[47:24\]\)\)",
             r"sum_q = 27'($signed(selected_ahead[47:24]))"),
        ],
    },
}

# The sign-off list does not name the pair of the drain mutants 30, 92, 94 and
# 102, and names pair 3 for 25; every copy changes the pair given by --pair.
PAIR_PATTERN = r"(localparam int PAIRS = \(LANES \+ 1\) / 2;)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=list(MUTANTS) + list(GATE_MUTANTS),
                        help="sign-off's number, eco1-N, or the name of a gate mutant")
    parser.add_argument("--out", required=True, help="folder of the mutated copy")
    parser.add_argument("--pair", type=int, default=0, help="pair of lanes for the drain mutants")
    parser.add_argument("--suffix", default="",
                        help="appended to every module of the copy, so that it can stand beside the original")
    parser.add_argument("files", nargs="+", help="the RTL files, as the Makefile lists them")
    args = parser.parse_args()

    mutant = GATE_MUTANTS.get(args.mutant) or MUTANTS[args.mutant]
    edits = list(mutant["edits"])
    if args.mutant in ("25", "30", "92", "94", "102"):
        declaration = rf"\1\n  localparam int PAIR_MUTATED = {args.pair};"
        edits.insert(0, ("rtl/ecr_canceller.sv", PAIR_PATTERN, declaration))

    texts = {name: pathlib.Path(name).read_text() for name in args.files}
    for name, pattern, replacement in edits:
        if name not in texts:
            sys.exit(f"mutant {args.mutant}: {name} is not among the RTL files")
        matches = len(re.findall(pattern, texts[name]))
        if matches != 1:
            sys.exit(f"mutant {args.mutant}: {name} matches '{pattern}' {matches} times, not once")
        texts[name] = re.sub(pattern, replacement, texts[name])

    if args.suffix:
        names = set()
        for text in texts.values():
            names.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE))
        for name in texts:
            for module in names:
                texts[name] = re.sub(rf"\b{module}\b", module + args.suffix, texts[name])

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = []
    for name, text in texts.items():
        path = out / pathlib.Path(name).name
        path.write_text(text)
        listed.append(str(path))
    (out / "files.txt").write_text("\n".join(listed) + "\n")
    print(f"mutant {args.mutant}: {mutant['change']}; copy in {out}")


if __name__ == "__main__":
    main()
