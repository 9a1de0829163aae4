# SLVT over its share
# Four of the ten logic cells are SLVT (40%). Counted with the taps, fillers, decaps and the macro, they
# would be 4 of 21 (19%) and pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chapala_mdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1890 1890 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1890 2160 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - u_macro fakeram7_256x32 + FIXED ( 10000 1000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1890 1890 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1890 2160 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 8000 1890 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 8000 2160 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2106 1890 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 1890 ) N ;
    - fill_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2106 2160 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 2214 1890 ) N ;
    - decap_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 2214 2160 ) FS ;
    - decap_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 2160 ) FS ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 3000 1890 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_R + PLACED ( 3200 1890 ) N ;
    - cell_2 BUFx2_ASAP7_75t_R + PLACED ( 3400 1890 ) N ;
    - cell_3 SDFHx1_ASAP7_75t_R + PLACED ( 3600 1890 ) N ;
    - cell_4 AO21x1_ASAP7_75t_L + PLACED ( 3000 2160 ) FS ;
    - cell_5 OA211x2_ASAP7_75t_L + PLACED ( 3400 2160 ) FS ;
    - cell_6 BUFx2_ASAP7_75t_SL + PLACED ( 4000 1890 ) N ;
    - cell_7 XNOR2x2_ASAP7_75t_SL + PLACED ( 4200 1890 ) N ;
    - cell_8 OR2x2_ASAP7_75t_SL + PLACED ( 4000 2160 ) FS ;
    - cell_9 AO221x1_ASAP7_75t_SL + PLACED ( 4200 2160 ) FS ;
END COMPONENTS
END DESIGN
