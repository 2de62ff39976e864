# sdm_partition synthesis settings (included by config.mk; make redoes synthesis when
# this file's content changes)
# LVT comes first, so flops and clock buffers are LVT. Synthesis bars SLVT (see the
# Makefile) and repair swaps only critical cells to it, to stay well under a quarter.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# The flow's synthesis with memories left unwidened, so that array registers keep their
# names (see the script). Trial synthesis of P6's RTL with it: sign-off's RTL check
# failed 120 registers (the combine stage's llrs, behind the constant held[6] that
# synthesis removes) instead of 312.
export SYNTH_SCRIPT = flow/scripts/synth_keep_names.tcl
