# Generic netlist for finding changed registers

yosys -import
source flow/settings.tcl
set netlist $::env(GENERIC_NETLIST)

# Read the RTL as synthesis does
foreach lib [concat $libs(SS) $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang -D SYNTHESIS --top $design --compat=vcs --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design
setattr -set keep 1 {*}[lmap master $macro_masters {string cat t: $master}]
yosys proc
setattr -set register_name 1 t:*dff* {%co:+[Q]} w:* %i

# Stop before technology mapping, where the structure of unchanged logic can move
synth -top $design -flatten -noabc -extra-map $adder_map
opt -purge
yosys rename -wire {t:$_*DFF*}
write_verilog -noattr -noexpr -nohex -nodec $netlist
