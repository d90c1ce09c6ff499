# =============================================================================
# nmc_bank_stub.lef : pinless nmc_bank abstract
# =============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nmc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.160 BY 0.540 ;
  SYMMETRY X Y ;
END nmc_bank

END LIBRARY
