# Early register mapping

# Map every flip-flop before the generic optimizations
# Yosys would otherwise merge equal registers, drop registers that only ever
# load a constant and re-encode the finger state machine, and the RTL check
# cannot pair such flip-flops with the RTL. proc and rename are also Tcl
# commands, so they are called through yosys.
yosys proc
opt_clean
simplemap t:\$*dff*

# Name each flip-flop after its register, then map it to the library
yosys rename -wire t:\$_DFF_*
dfflibmap {*}$::lib_args {*}$::lib_dont_use_args
