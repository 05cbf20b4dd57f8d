# CORNERS
# The kit's cell views carry output timing groups that STA reports and ignores.
suppress_message STA 1212

# Setup is closed at SS and hold at FF. The SRAM views are typical only and
# serve every corner.
define_corners SS FF
foreach lib $::env(LIBS_SS) { read_liberty -corner SS $lib }
foreach lib $::env(LIBS_FF) { read_liberty -corner FF $lib }
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner SS $lib
  read_liberty -corner FF $lib
}

set_thread_count $::env(THREADS)
