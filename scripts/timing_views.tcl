# slow-corner libraries of every threshold voltage, and the buffer macro
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*]
foreach library [lsort $libraries] {
    read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
