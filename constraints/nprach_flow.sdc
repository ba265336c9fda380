# Implementation constraints: the functional ones with test_mode and scan_en free
set ::nprach_test_free 1
source $::env(NPRACH_ROOT)/constraints/nprach_func.sdc
