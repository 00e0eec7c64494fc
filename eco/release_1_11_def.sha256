b2764e85e36920982ece704a6e92abf50aed338c08d51935b92c27a7075b56c5  build/pnr/10_final.def
