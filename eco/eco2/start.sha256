e8867f83c422660733bc46b46fc7443d64628ededbfda9a4bc8a61e327f0f35c  build/tarawera_ecr/layout/final.def
