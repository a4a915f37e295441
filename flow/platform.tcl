set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_lib_dir $::env(FLOW_BUILD)/lib

proc vt_tag {vt} {
    return [string map {LVT L RVT R SLVT SL} $vt]
}

proc corner_libs {corner vts} {
    global platform_dir
    set date [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123]
    set libs {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set base $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $date $group].lib
            if {[file exists $base.gz]} {
                lappend libs $base.gz
            } elseif {$group eq "SEQ"} {
                lappend libs [open_gate_view $base]
            } else {
                lappend libs $base
            }
        }
    }
    return $libs
}

# The kit's ICG arcs put a condition on the falling arc that leaves a gate held open (enable or test enable tied
# high, as in functional and shift mode) with no rising edge in OpenSTA, so its registers would go untimed. The
# flow reads a run-time copy without that condition, which is the same repair that sign-off makes to its own view.
proc open_gate_view {lib} {
    global build_lib_dir
    file mkdir $build_lib_dir
    set copy $build_lib_dir/[file tail $lib]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
        set in [open $lib]
        set text [read $in]
        close $in
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0} {
            error "open_gate_view: no ICG falling-arc condition found in $lib"
        }
        set out [open $copy.tmp w]
        puts -nonewline $out $text
        close $out
        file rename -force $copy.tmp $copy
    }
    return $copy
}

proc macro_libs {masters} {
    global platform_dir
    set libs {}
    foreach master $masters {
        lappend libs $platform_dir/lib/NLDM/$master.lib
    }
    return $libs
}

proc macro_lefs {masters} {
    global platform_dir
    set lefs {}
    foreach master $masters {
        lappend lefs $platform_dir/lef/$master.lef
    }
    return $lefs
}

proc cell_lefs {vts} {
    global platform_dir
    set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $vts {
        lappend lefs $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
    }
    return $lefs
}

# yosys and abc read no gzip, so they get plain run-time copies
proc unzipped {libs} {
    global build_lib_dir
    file mkdir $build_lib_dir
    set plain {}
    foreach lib $libs {
        if {[file extension $lib] ne ".gz"} {
            lappend plain $lib
            continue
        }
        set copy $build_lib_dir/[file rootname [file tail $lib]]
        if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
            exec gzip -dc $lib > $copy.tmp
            file rename -force $copy.tmp $copy
        }
        lappend plain $copy
    }
    return $plain
}
