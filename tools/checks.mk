# GATE-LEVEL SIMULATION
# $(call GATE_SIM,RUN_DIR,BENCH,TOP) runs BENCH on the netlist copy and cell
# models that scripts/gate_sim_files.py wrote into RUN_DIR. The timeout makes
# a hung run fail instead of stalling the make.
define GATE_SIM
cd $1 && timeout 900 poppy sim -f files.f $(abspath $2) -I . --top $3 --seed 1 -nospecify --threads 4 2>&1 | tee sim.log
endef

# $(call GATE_BENCH,RUN_DIR,TOP) runs the bench TOP once for each line of
# RUN_DIR/runs.txt (a name, then its plusargs) on the file list that
# scripts/gate_sim_files.py --bench wrote there, each into RUN_DIR/NAME.log.
# The runs start from the repository root, where the bench finds its cases.
# A run passes when it exits cleanly with BENCH PASS as its last line; the
# first run that does not stops the loop and fails the make.
define GATE_BENCH
test -s $1/runs.txt
while read -r name plusargs; do \
	timeout 900 poppy sim -f $1/files.f --top $2 --seed 1 -nospecify --threads 4 $$plusargs < /dev/null > $1/$$name.log 2>&1 \
		&& [ "$$(tail -n 1 $1/$$name.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $1/$$name.log \
		|| { grep -m 3 -A 2 '^MISMATCH' $1/$$name.log || true; tail -n 3 $1/$$name.log; echo "$$name: failed"; exit 1; }; \
	echo "$$name: passed"; \
done < $1/runs.txt
endef

# LATENCY TABLE
# Paths come from LATENCY_ODB, LATENCY_SPEF and LATENCY_SDC in the environment.
LATENCY_TABLE = timeout 900 laypnr -no_init -no_splash -threads 4 -exit scripts/latency_table.tcl
