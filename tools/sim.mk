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
