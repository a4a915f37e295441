# registers whose next states sign-off's equiv check left undecided in runs S9 and S12, where its ABC step ran
# past its time-out; run S10, where the step finished, left the first two and 20 of the assembly bits
link_invalid
link_valid
u_erasure_solver.g_lane[0].g_assembled.assembly[0]
u_erasure_solver.g_lane[0].g_assembled.assembly[10]
u_erasure_solver.g_lane[0].g_assembled.assembly[11]
u_erasure_solver.g_lane[0].g_assembled.assembly[12]
u_erasure_solver.g_lane[0].g_assembled.assembly[13]
u_erasure_solver.g_lane[0].g_assembled.assembly[14]
u_erasure_solver.g_lane[0].g_assembled.assembly[15]
u_erasure_solver.g_lane[0].g_assembled.assembly[1]
u_erasure_solver.g_lane[0].g_assembled.assembly[2]
u_erasure_solver.g_lane[0].g_assembled.assembly[3]
u_erasure_solver.g_lane[0].g_assembled.assembly[4]
u_erasure_solver.g_lane[0].g_assembled.assembly[5]
u_erasure_solver.g_lane[0].g_assembled.assembly[6]
u_erasure_solver.g_lane[0].g_assembled.assembly[7]
u_erasure_solver.g_lane[0].g_assembled.assembly[8]
u_erasure_solver.g_lane[0].g_assembled.assembly[9]
u_erasure_solver.g_lane[1].g_assembled.assembly[0]
u_erasure_solver.g_lane[1].g_assembled.assembly[10]
u_erasure_solver.g_lane[1].g_assembled.assembly[11]
u_erasure_solver.g_lane[1].g_assembled.assembly[12]
u_erasure_solver.g_lane[1].g_assembled.assembly[13]
u_erasure_solver.g_lane[1].g_assembled.assembly[14]
u_erasure_solver.g_lane[1].g_assembled.assembly[15]
u_erasure_solver.g_lane[1].g_assembled.assembly[1]
u_erasure_solver.g_lane[1].g_assembled.assembly[2]
u_erasure_solver.g_lane[1].g_assembled.assembly[3]
u_erasure_solver.g_lane[1].g_assembled.assembly[4]
u_erasure_solver.g_lane[1].g_assembled.assembly[5]
u_erasure_solver.g_lane[1].g_assembled.assembly[6]
u_erasure_solver.g_lane[1].g_assembled.assembly[7]
u_erasure_solver.g_lane[1].g_assembled.assembly[8]
u_erasure_solver.g_lane[1].g_assembled.assembly[9]
u_erasure_solver.g_lane[2].g_assembled.assembly[0]
u_erasure_solver.g_lane[2].g_assembled.assembly[10]
u_erasure_solver.g_lane[2].g_assembled.assembly[11]
u_erasure_solver.g_lane[2].g_assembled.assembly[12]
u_erasure_solver.g_lane[2].g_assembled.assembly[13]
u_erasure_solver.g_lane[2].g_assembled.assembly[14]
u_erasure_solver.g_lane[2].g_assembled.assembly[15]
u_erasure_solver.g_lane[2].g_assembled.assembly[1]
u_erasure_solver.g_lane[2].g_assembled.assembly[2]
u_erasure_solver.g_lane[2].g_assembled.assembly[3]
u_erasure_solver.g_lane[2].g_assembled.assembly[4]
u_erasure_solver.g_lane[2].g_assembled.assembly[5]
u_erasure_solver.g_lane[2].g_assembled.assembly[6]
u_erasure_solver.g_lane[2].g_assembled.assembly[7]
u_erasure_solver.g_lane[2].g_assembled.assembly[8]
u_erasure_solver.g_lane[2].g_assembled.assembly[9]
u_erasure_solver.g_lane[3].g_assembled.assembly[0]
u_erasure_solver.g_lane[3].g_assembled.assembly[10]
u_erasure_solver.g_lane[3].g_assembled.assembly[11]
u_erasure_solver.g_lane[3].g_assembled.assembly[12]
u_erasure_solver.g_lane[3].g_assembled.assembly[13]
u_erasure_solver.g_lane[3].g_assembled.assembly[14]
u_erasure_solver.g_lane[3].g_assembled.assembly[15]
u_erasure_solver.g_lane[3].g_assembled.assembly[1]
u_erasure_solver.g_lane[3].g_assembled.assembly[2]
u_erasure_solver.g_lane[3].g_assembled.assembly[3]
u_erasure_solver.g_lane[3].g_assembled.assembly[4]
u_erasure_solver.g_lane[3].g_assembled.assembly[5]
u_erasure_solver.g_lane[3].g_assembled.assembly[6]
u_erasure_solver.g_lane[3].g_assembled.assembly[7]
u_erasure_solver.g_lane[3].g_assembled.assembly[8]
u_erasure_solver.g_lane[3].g_assembled.assembly[9]
