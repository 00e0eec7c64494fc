106ad87e2c4d1c5abed6003a70bc51015ac79575244d140f9c3dea703cbad734  build/pnr/10_final.def
