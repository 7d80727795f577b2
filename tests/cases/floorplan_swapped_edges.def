VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcor_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152496 179280 ) ;
COMPONENTS 3 ;
    - u_sketch.gen_row\[0\].row.gen_bank\[0\].bank.macro fakeregfile_64x64 + FIXED ( 3294 33480 ) N + HALO 1000 1000 1000 1000 ;
    - u_backend.u_keytable.u_ram.macro fakeram7_64x256 + FIXED ( 115128 66960 ) N + HALO 1000 1000 1000 1000 ;
    - u_sketch.l2_entry\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + FIXED ( 20000 179180 ) N ;
    - src_valid + NET src_valid + DIRECTION INPUT + USE SIGNAL + FIXED ( 61836 100 ) N ;
    - alert_in_valid + NET alert_in_valid + DIRECTION INPUT + USE SIGNAL + FIXED ( 100 151452 ) N ;
    - alert_out_valid + NET alert_out_valid + DIRECTION OUTPUT + USE SIGNAL + FIXED ( 152396 150000 ) N ;
END PINS
END DESIGN
