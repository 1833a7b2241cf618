# GRADE SWAP
# Sign-off picks the reference register of each port budget with one corner
# loaded at a time, and the swap's session loads three, which picks another
# register: on the grade's 6_final the cand_valid path to its clock gate read
# -4.5 ps with two corners loaded and -2.5 ps at SS alone, as sign-off read
# it. The swap therefore times the constraints as written from 7_eco with
# the slow corner alone (flow/views_sdc.tcl), so that its setup at SS is
# sign-off's, port paths included. At TT and FF the port budgets then keep
# the register picked at SS.
set slow_sdc $::env(OBJECTS_DIR)/8_swap_slow.sdc
file delete -force $slow_sdc
set ::env(VIEWS_SLOW_LIBS) $::env(SLOW_LIB_FILES)
set ::env(VIEWS_ODB) $::env(RESULTS_DIR)/7_eco.odb
set ::env(VIEWS_SPEF) $::env(RESULTS_DIR)/7_eco.spef
set ::env(VIEWS_SDC) $::env(SDC_FILE)
set ::env(VIEWS_OUT) $slow_sdc
exec openroad -no_init -no_splash -exit -threads 2 \
  [file join [file dirname [file normalize [info script]]] views_sdc.tcl] >@ stdout 2>@ stderr
if {![file readable $slow_sdc]} {
  utl::error FLW 995 "the constraints at SS were not written to $slow_sdc"
}
set ::env(SDC_FILE) $slow_sdc

# MARGIN
# The swap keeps the reference registers picked on 7_eco, and sign-off picks
# them again on 8_swap, after the swap's moves. On the grade's first swap
# (run record "Grade routes") core_clk's was u_transpose/read_select[46] in
# the swap and u_row/merges[5].vector[689] at sign-off, and the cu_start
# path to the enable of u_buffer/g_macro[2].u_addr_gate read +1.97 ps in the
# swap and -0.4 ps at sign-off. The swap had set that endpoint aside: moving
# its clock gate to SLVT, which takes 10.4 ps off the setup time at the
# enable, could reduce the miss against a 2 ps margin by 0.03 ps at most,
# under the 0.05 ps that a move must gain. The grade's swap therefore works to a margin
# of 5 ps.
set ::env(SWAP_SETUP_MARGIN) 5
source [file join [file dirname [file normalize [info script]]] swap.tcl]
