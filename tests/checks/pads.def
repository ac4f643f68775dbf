VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pads ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;

COMPONENTS 11 ;
    - u_corner sg13g2_Corner + FIXED ( 0 0 ) N ;
    - u_pad_in sg13g2_IOPadIn + FIXED ( 200000 0 ) N ;
    - u_io_fill sg13g2_Filler200 + FIXED ( 280000 0 ) N ;
    - u_pad_out sg13g2_IOPadOut16mA + FIXED ( 300000 0 ) N ;
    - u_pad_vdd sg13g2_IOPadVdd + FIXED ( 400000 0 ) N ;
    - u_bond_in bondpad_70x70 + FIXED ( 205000 200000 ) N ;
    - u_bond_out bondpad_70x70 + FIXED ( 305000 200000 ) N ;
    - u_bond_vdd bondpad_70x70 + FIXED ( 405000 200000 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 250080 302400 ) N ;
    - u_diode sg13g2_antennanp + PLACED ( 252000 302400 ) N ;
    - u_fill sg13g2_fill_1 + PLACED ( 253440 302400 ) N ;
END COMPONENTS

PINS 6 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS

SPECIALNETS 4 ;
    - VDD ( PIN VDD ) ( * vdd ) ( * VDD ) ( u_bond_vdd pad ) + USE POWER ;
    - VSS ( PIN VSS ) ( * vss ) ( * VSS ) + USE GROUND ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) + USE POWER ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) + USE GROUND ;
END SPECIALNETS

NETS 4 ;
    - din ( PIN din ) ( u_pad_in pad ) ( u_bond_in pad ) + USE SIGNAL ;
    - from_pad ( u_pad_in p2c ) ( u_inv A ) ( u_diode A ) + USE SIGNAL ;
    - to_pad ( u_inv Y ) ( u_pad_out c2p ) + USE SIGNAL ;
    - dout ( PIN dout ) ( u_pad_out pad ) ( u_bond_out pad ) + USE SIGNAL ;
END NETS

END DESIGN
