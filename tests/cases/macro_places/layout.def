VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scc_slice ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 375840 250560 ) ;
COMPONENTS 8 ;
    - g_way\[0\].way.ram_a.ram fakeram_256x128
      + FIXED ( 2160 80352 ) FN ;
    - g_way\[0\].way.ram_b_high.ram fakeram_256x64 + FIXED ( 63680 164352 ) N ;
    - g_way\[0\].way.ram_b_low.ram fakeram_256x64 + FIXED ( 63140 78432 ) FS ;
    - g_way\[1\].way.ram_a.ram fakeram_256x64 + FIXED ( 157560 80352 ) N ;
    - templates.g_ram\[1\].ram.ram fakeram7_64x256 + FIXED ( 191000 59232 ) FN ;
    - templates.g_ram\[2\].ram.ram fakeram7_64x256 + FIXED ( 307180 154752 ) N ;
    - key_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 44000 4320 ) FS ;
    - key_buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 43000 4320 ) N ;
END COMPONENTS
END DESIGN
