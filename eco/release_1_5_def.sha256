0e9544ca32d8adc74bdc3fda791c0f1829f438cf9db3e48f182521c408b5f1d8  build/pnr/10_final.def
