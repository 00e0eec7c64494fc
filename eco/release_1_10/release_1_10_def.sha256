869a605a41f9cc5e317883450708666dd8a0cf7ced1016a4ac246c5e32c6772e  build/pnr/10_final.def
