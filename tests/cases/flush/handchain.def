VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handchain ;

SCANCHAINS 5 ;
- chain_0_0
  + START PIN scan_in[0]
  + ORDERED f0 ( IN SI ) ( OUT QN ) lockup_fall ( IN D ) ( OUT Q )
  + STOP f1 SI ;
- chain_0_1
  + START lockup_fall Q
  + FLOATING f1 ( IN SI ) ( OUT QN )
  + STOP f2 SI ;
- chain_0_2
  + START f1 QN
  + ORDERED f2 ( IN SI ) ( OUT QN ) lockup_rise ( IN D ) ( OUT Q )
  + STOP f3 SI ;
- chain_0_3
  + START lockup_rise Q
  + FLOATING f3 ( IN SI ) ( OUT QN ) f4 ( IN SI ) ( OUT QN )
  + STOP PIN scan_out[0] ;
- chain_1_0
  + START PIN scan_in[1]
  + FLOATING g0 ( IN SI ) ( OUT QN ) g1 ( IN SI ) ( OUT QN ) g2 ( IN SI ) ( OUT QN )
    g3 ( IN SI ) ( OUT QN )
  + STOP PIN scan_out[1] ;
END SCANCHAINS

END DESIGN
