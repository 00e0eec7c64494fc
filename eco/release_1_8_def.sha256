6106bbd09a320008b2902fcc03645abafeaf1e53e3c92cd4c8c53ef18741b622  build/pnr/10_final.def
