# Read views

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)

suppress_message STA 1212
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)

set_thread_count $::env(THREADS)
