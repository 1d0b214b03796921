# Liberty of one corner as sign-off reads it
#
# The flow platform's copies of the kit's cell and SRAM Liberty where it has
# them, else the kit's. The kit's libs.ref holds a later revision of the
# cells (0.1.4 against 0.1.3), up to about 4% slower at the slow corner, so
# timing that must agree with sign-off reads these. A cell_dir times the
# cells with another copy. Needs flow/settings.tcl.
proc read_signoff_liberty {corner {cell_dir ""}} {
    global platform_dir kit sram_masters
    if {$cell_dir eq ""} {
        set cell_dir $platform_dir/lib
    }
    set role [lindex [split $corner _] 0]
    read_liberty $cell_dir/sg13g2_stdcell_$corner.lib
    foreach master $sram_masters {
        set libs [glob -nocomplain $platform_dir/lib/${master}_${role}_*.lib]
        if {![llength $libs]} {
            set libs [glob $kit/sg13g2_sram/lib/${master}_${role}_*.lib]
        }
        read_liberty [lindex $libs 0]
    }
    return $cell_dir
}
