# SIMULATION OF THE PROJECT CHECKS
# The scan shift and the reset run go through poppy in four states. Neither gives
# --two-state nor -initreg, so every register and every sequential table of the cell models
# starts unknown. Timing is off (-nospecify): the runs check connections and values, and
# sign-off times the shift mode.

# $(1) work folder, $(2) sources, $(3) top module, $(4) cell models, $(5) defines, $(6) plusargs.
# The whole output goes to $(1)/run.log, and the exit status is poppy's.
simulation = mkdir -p $(1) && $(NICE) poppy sim $(2) $(foreach model,$(4),-v $(model)) $(addprefix -D ,$(5)) \
  -nospecify --timescale 1ns/1ps --top $(3) --threads $(THREADS) --cache $(1)/cache $(6) > $(1)/run.log 2>&1

# The latency run on the netlists starts every flop and latch of the cell models at 1, as gate
# simulation starts them from all ones. The SRAM model's array and the bench's own variables
# are not sequential tables, so they keep their declared or unknown start.
SIMULATION_START_ONES := -initreg 1
