# slow corner views, read by every stage
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set_thread_count 4
