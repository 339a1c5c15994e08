# slow for setup, fast for hold; the sram macros have only a typical view, which stands in at both
define_corners slow fast

foreach lib [cell_libs SS] { read_liberty -corner slow $lib }
foreach lib [cell_libs FF] { read_liberty -corner fast $lib }

foreach lib [macro_libs] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
