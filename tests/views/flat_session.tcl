source [file join [file dirname [info script]] session.tcl]

# flat design at one corner
set netlist [required_file VIEWS_NETLIST]
set spef [required_file VIEWS_SPEF]
# In OpenROAD the netlist goes into a database, so the LEFs come first. The
# port budgets then skip the macros' clock pins as sign-off does.
if {[info commands ord::get_db] ne ""} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}
read_corner_libraries $corner
read_verilog $netlist
link_design $top
read_spef $spef
