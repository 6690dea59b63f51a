# Timing views of the cells and macros at the slow and fast corners
# The fakeram macros have a typical view only, which serves both corners.
# SLVT is read beside LVT so that setup repair can swap cells on paths that
# need it; the stages keep it out of every other repair.

set platform $::env(PLATFORM_DIR)
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

set_thread_count $::env(THREADS)
