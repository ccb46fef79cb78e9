# Netlist simulations of the whole block: the memory test through APB, and functional mode
# with test_clk stopped from random start states. Like the other own checks they read the
# built netlists and build nothing else.

DR14_SEEDS ?= 1 2 3

.PHONY: check-bist check-dr14

check-bist:
	OUT=$(OWN)/bist THREADS=$(THREADS) scripts/netlist_sim/bist.sh $(TOP)/final.v $(SLICE)/final.v

check-dr14:
	OUT=$(OWN)/dr14 THREADS=$(THREADS) SEEDS="$(DR14_SEEDS)" scripts/netlist_sim/dr14.sh $(TOP)/final.v $(SLICE)/final.v
