# slow and fast corners, read by the stages from the clock tree on
# The fast views carry the slow ones' dates, since the kit holds two releases of one of them.
# The SRAM has a typical view only, which serves both corners.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

define_corners slow fast
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*] {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
}
foreach corner {slow fast} {
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set_thread_count 4
