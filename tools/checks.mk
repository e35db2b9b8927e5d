# Check command lines

# Prove a netlist equal to its RTL: $(1) work folder, $(2) top, $(3) netlist, $(4) RTL files
# The settings come from the environment, as tools/equivalence.sh lists them. It exits 0 when the two are proved
# equal, 1 when they differ and 2 when there is no answer.
prove_equal = tools/equivalence.sh $(1) $(2) $(3) $(4)

# Prove two combinational cones equal, for the ECO patch's proofs: work folder, golden, candidate, top, seconds
# It prints "cone: equal" and exits 0, or names each differing output and exits 1, and exits 2 when there is no answer.
CONE_PROVER := tools/prove_cone.sh
export ECO_PROVER := $(abspath $(CONE_PROVER))
