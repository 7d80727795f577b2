# Outlines of fcor_shard and of one memory macro, for the hand-cut cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fcor_shard
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN fcor_shard 0 0 ;
  SIZE 17.5 BY 2.16 ;
END fcor_shard

MACRO memory_stand_in
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN memory_stand_in 0 0 ;
  SIZE 4.32 BY 1.08 ;
END memory_stand_in

END LIBRARY
