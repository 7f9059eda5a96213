# GATE-LEVEL SIMULATION
# $(call GATE_SIM,RUN_DIR,BENCH,TOP) runs BENCH on the netlist copy and cell
# models that scripts/gate_sim_files.py wrote into RUN_DIR. The timeout makes
# a hung run fail instead of stalling the make.
define GATE_SIM
cd $1 && timeout 900 poppy sim -f files.f $(abspath $2) -I . --top $3 --seed 1 -nospecify --threads 4 2>&1 | tee sim.log
endef

# LATENCY TABLE
# Paths come from LATENCY_ODB, LATENCY_SPEF and LATENCY_SDC in the environment.
LATENCY_TABLE = timeout 900 laypnr -no_init -no_splash -threads 4 -exit scripts/latency_table.tcl
