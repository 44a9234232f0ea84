# SIMULATOR
# Netlists run from X with the PDK's functional cell models, without specify blocks.
# Poppy exits 1 on $error or a failed assertion, and timeout ends a run that hangs.
SIM ?= poppy
SIM_SEED ?= 1
SIM_TIMEOUT_S ?= 300
SIM_FLAGS := --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(THREADS) --seed $(SIM_SEED)

# sim_run,TOP,RUN_DIR,FILES,PLUSARGS writes RUN_DIR/sim.log and keeps the exit status.
sim_run = cd $(2) && timeout $(SIM_TIMEOUT_S) $(SIM) sim --top $(1) -I . $(SIM_FLAGS) \
  $(abspath $(3)) $(4) > sim.log 2>&1

# sim_run_defines,TOP,RUN_DIR,FILES,PLUSARGS,DEFINES is sim_run with each macro of DEFINES defined.
sim_run_defines = cd $(2) && timeout $(SIM_TIMEOUT_S) $(SIM) sim --top $(1) -I . $(SIM_FLAGS) $(addprefix -D,$(5)) \
  $(abspath $(3)) $(4) > sim.log 2>&1

# sim_run_start,TOP,RUN_DIR,FILES,PLUSARGS,DEFINES,START,MODULE is sim_run_defines with every
# register, memory word and cell state inside MODULE started at power-up value START
# (random1, random2 or ones) instead of X. MODULE's own assertions are dropped, because
# the held-value assertions read their past value on the first edge, before the bench's
# reset, and fire there from the all-one start and from some draws.
sim_start_random1 := random:1
sim_start_random2 := random:2
sim_start_ones := 1
sim_run_start = cd $(2) && timeout $(SIM_TIMEOUT_S) $(SIM) sim --top $(1) -I . $(SIM_FLAGS) $(addprefix -D,$(5)) \
  --two-state=$(sim_start_$(6)) --two-state-module $(7) --two-state-no-assert \
  $(abspath $(3)) $(4) > sim.log 2>&1

# sim_run_vcd,TOP,RUN_DIR,FILES,PLUSARGS,VCD is sim_run with every signal of the run
# written to the value change dump VCD.
sim_run_vcd = cd $(2) && timeout $(SIM_TIMEOUT_S) $(SIM) sim --top $(1) -I . $(SIM_FLAGS) -vcd $(5) \
  $(abspath $(3)) $(4) > sim.log 2>&1
