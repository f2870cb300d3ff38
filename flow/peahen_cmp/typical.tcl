# the typical corner (1.20 V, 25 C, nominal RC) for the hand-off views and their read-back; sign-off
# times setup and hold at slow and fast only, and the ECO's clock-slew round names the same views
dict set corner_libs typ [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [lmap master $macro_masters {string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib}]]
