VERSION 5.8 ;
DESIGN nse ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - _1_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - rebuffer2 sg13g2_buf_2 + PLACED ( 10000 0 ) N ;
    - u_regs.id$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20000 0 ) N ;
    - clkbuf_leaf_0_clk sg13g2_buf_8 + PLACED ( 40000 0 ) N ;
END COMPONENTS
END DESIGN
