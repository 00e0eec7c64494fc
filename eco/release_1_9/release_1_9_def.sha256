65929aaea1d57e370abbc7d01bb431879a006d55043cc03a0aa9680a8dca3c50  build/pnr/10_final.def
