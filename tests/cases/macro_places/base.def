VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 187920 125280 ) ;
COMPONENTS 8 ;
    - g_way\[0\].way.ram_a.ram fakeram_256x128 + FIXED ( 1080 40176 ) FN ;
    - g_way\[0\].way.ram_b_high.ram fakeram_256x64 + FIXED ( 31570 82176 ) N ;
    - g_way\[0\].way.ram_b_low.ram fakeram_256x64 + FIXED ( 31570 39216 ) N ;
    - g_way\[1\].way.ram_a.ram fakeram_256x128 + FIXED ( 78780 40176 ) N ;
    - templates.g_ram\[0\].ram.ram fakeram7_64x256 + FIXED ( 95500 77376 ) FN ;
    - templates.g_ram\[1\].ram.ram fakeram7_64x256 + FIXED ( 95500 29616 ) FN ;
    - key_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
    - key_buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 21000 2160 ) N ;
END COMPONENTS
END DESIGN
