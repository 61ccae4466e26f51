VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rmx_lane_b
  CLASS BLOCK ;
  SIZE 40.0 BY 20.0 ;
  PIN rst
    DIRECTION INPUT ;
  END rst
  PIN rx_ready
    DIRECTION OUTPUT ;
  END rx_ready
  PIN offer_key[0]
    DIRECTION OUTPUT ;
  END offer_key[0]
  PIN offer_key[1]
    DIRECTION OUTPUT ;
  END offer_key[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
END rmx_lane_b

END LIBRARY
