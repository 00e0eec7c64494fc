989be56a417648738e69e375680439b0ccb5b7fcb68e8217808302d9fe591386  build/pnr/10_final.def
