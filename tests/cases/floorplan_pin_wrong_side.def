# expect-fail: pins: line sides and layers
# irq_line[0] belongs to group 0 on the west edge but sits on the east edge.
VERSION 5.8 ;
DESIGN iag_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216864 181440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3936 BY 1 STEP 54 0 ;
ROW ROW_655 asap7sc7p5t 2160 179010 FS DO 3936 BY 1 STEP 54 0 ;
PINS 2 ;
    - irq_line[0] + NET irq_line[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 216792 178476 ) N ;
    - irq_line[1] + NET irq_line[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 96 178240 ) N ;
END PINS
END DESIGN
