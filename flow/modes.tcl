# Functional and shift modes, each timed at both corners

set_mode func
read_sdc $::env(SDC)

# Shift scenes take the libraries of the corners by name, the macros' one
# typical view in both.
set library_names {}
foreach library [get_libs *] {
  lappend library_names [get_name $library]
}
set_mode shift
read_sdc $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [lsearch -all -inline -regexp $library_names {_SS_|^fakeram}]
define_scene shift_fast -mode shift -liberty [lsearch -all -inline -regexp $library_names {_FF_|^fakeram}]
set_mode func
