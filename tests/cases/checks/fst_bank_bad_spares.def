# Bank spares that break the plan: cluster issue_0 one NAND2 short with the rest of its mix missing, one NAND2
# input open and another's output driving a register, one spare unplaced with its inputs on the high tie, a spare
# flop with D on logic, no SI and QN open, a second spare flop clocked and scanned from the low tie, one spare
# with VDD open and the high tie's VSS on VDD, a cluster outside the plan, a lone tie cell of purge_0 far from
# every purge register, every other planted cluster missing, and a purge register 100 um from any cluster.
# A DEF carries no dont_touch, so the dont_touch faults are planted in the database that
# fst_bank_bad_spares_db.tcl writes from this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fst_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 98820 115830 ) ;

ROW ROW_0 asap7sc7p5t 1080 18000 FS DO 1750 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 18270 N DO 1750 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- a_descriptor_q SDFHx1_ASAP7_75t_L + PLACED ( 20034 18270 ) N ;
- b_hit_q SDFHx1_ASAP7_75t_L + PLACED ( 24030 18270 ) N ;
- threshold_q SDFHx1_ASAP7_75t_L + PLACED ( 90018 90000 ) N ;
- spare_issue_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 18036 18000 ) FS ;
- spare_issue_0_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 18522 18000 ) FS ;
- spare_issue_0_0 NAND2x1_ASAP7_75t_R + PLACED ( 19008 18000 ) FS ;
- spare_issue_0_1 NAND2x1_ASAP7_75t_R + PLACED ( 19980 18000 ) FS ;
- spare_issue_0_2 NAND2x1_ASAP7_75t_R + UNPLACED ;
- spare_issue_0_3 SDFHx1_ASAP7_75t_R + PLACED ( 21006 18000 ) FS ;
- spare_issue_0_4 SDFHx1_ASAP7_75t_R + PLACED ( 25002 18000 ) FS ;
- spare_extra_0_0 INVx2_ASAP7_75t_R + PLACED ( 30024 18270 ) N ;
- spare_purge_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 30510 18000 ) FS ;
END COMPONENTS

PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 600 ) + PLACED ( 40020 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 600 ) + PLACED ( 41020 0 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( a_descriptor_q VDD ) ( b_hit_q VDD ) ( threshold_q VDD ) ( spare_issue_0_tie_low VDD )
  ( spare_issue_0_tie_high VDD ) ( spare_issue_0_tie_high VSS ) ( spare_issue_0_0 VDD ) ( spare_issue_0_2 VDD )
  ( spare_issue_0_3 VDD ) ( spare_issue_0_4 VDD ) ( spare_extra_0_0 VDD ) ( spare_purge_0_tie_low VDD ) + USE POWER ;
- VSS ( a_descriptor_q VSS ) ( b_hit_q VSS ) ( threshold_q VSS ) ( spare_issue_0_tie_low VSS )
  ( spare_issue_0_0 VSS ) ( spare_issue_0_1 VSS ) ( spare_issue_0_2 VSS ) ( spare_issue_0_3 VSS )
  ( spare_issue_0_4 VSS ) ( spare_extra_0_0 VSS ) ( spare_purge_0_tie_low VSS ) + USE GROUND ;
END SPECIALNETS

NETS 7 ;
- clk ( PIN clk ) ( spare_issue_0_3 CLK ) ( a_descriptor_q CLK ) ( b_hit_q CLK ) ( threshold_q CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( spare_issue_0_3 SE ) ( spare_issue_0_4 SE ) + USE SIGNAL ;
- spare_issue_0_low ( spare_issue_0_tie_low L ) ( spare_issue_0_0 A ) ( spare_issue_0_1 A ) ( spare_issue_0_1 B )
  ( spare_issue_0_4 D ) ( spare_issue_0_4 CLK ) ( spare_issue_0_4 SI ) ( spare_extra_0_0 A ) + USE SIGNAL ;
- spare_issue_0_high ( spare_issue_0_tie_high H ) ( spare_issue_0_2 A ) ( spare_issue_0_2 B ) + USE SIGNAL ;
- spare_issue_0_1_out ( spare_issue_0_1 Y ) ( b_hit_q D ) + USE SIGNAL ;
- descriptor_q ( a_descriptor_q QN ) ( spare_issue_0_3 D ) + USE SIGNAL ;
- spare_purge_0_low ( spare_purge_0_tie_low L ) + USE SIGNAL ;
END NETS

END DESIGN
