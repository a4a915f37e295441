# The patched RTL changes one register's next state: u_merger.dropped_seen[0] takes the fiber engine's drop only
# when the engine's late flag is low. In release 2.0 that register's D net is the drop and the D net of
# u_merger.merger_fiber_late is the late flag, both already ANDed with the core reset. The late flag implies the
# drop in the same cycle (both come from the same header drop), so drop AND NOT late equals drop XOR late, which
# one spare XOR2 gives.
#
# gate: spare class, each input pin with the pin whose net it reads in release 2.0, and the pins its output drives
set patch_gates {
    dropped_once {
        master XOR2x1_ASAP7_75t_R
        inputs {
            A {u_merger.dropped_seen[0]$_SDFF_PP0_ D}
            B {u_merger.merger_fiber_late$_SDFF_PP0_ D}
        }
        output Y
        loads {
            {u_merger.dropped_seen[0]$_SDFF_PP0_ D}
        }
    }
}
