# ---------------------------------------------------------------
# vt_share_slvt_heavy.sh    Small layouts with too many SLVT cells
# ---------------------------------------------------------------

# Three SLVT cells of four (75%) must fail, and so must a component line
# that the reader cannot parse.
source tests/checks/common.sh

cat > $WORK/slvt_heavy.def <<'DEF'
VERSION 5.8 ;
DESIGN hru ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - ram fakeram7_256x256 + PLACED ( 0 0 ) N ;
    - a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - b NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - c DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - d BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
DEF
expect_fail 'SLVT is 75.00% of 4 cells' python3 scripts/vt_share.py --def $WORK/slvt_heavy.def

sed 's/- d BUFx2_ASAP7_75t_R/- d/' $WORK/slvt_heavy.def > $WORK/unparsed.def
expect_fail 'unparsed component line' python3 scripts/vt_share.py --def $WORK/unparsed.def
