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
source [file join [file dirname [file normalize [info script]]] swap.tcl]
