# =============================================================================
# release.mk : ID revision byte that every bench run expects
# =============================================================================

# Bits 7:0 of the ID register, two hex digits: all-layer revision 5 and metal
# revision 0 in release 1.11. The benches hold bits 31:8 themselves, and the
# design description's bench runs carry the same byte (make design-check).
ID_REVISION := 50
export ID_REVISION
