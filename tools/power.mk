# STAGE POWER ACTIVITY
# $(call POWER_WINDOW_SIM,RUN_DIR,PLUSARGS) runs the testbench on the RTL of
# $(POWER_RTL_LIST), in RUN_DIR/rtl.log, for the bench's two FIGURE lines that
# bound the window.
define POWER_WINDOW_SIM
mkdir -p $1
timeout 900 poppy sim -f $(POWER_RTL_LIST) tb/models/*.sv $(POWER_BENCH_FILES) --top ddc_slice_tb --seed 1 --threads 4 \
	$2 < /dev/null > $1/rtl.log 2>&1 || { tail -n 5 $1/rtl.log; echo "RTL workload run failed"; exit 1; }
endef

# $(call POWER_GATE_SIM,RUN_DIR,PLUSARGS) builds the testbench on the netlist
# copy and cell models that scripts/gate_sim_files.py wrote into RUN_DIR, with
# the activity harness as its main, and runs it once for each line of
# RUN_DIR/slices.txt (the first and last ns of a slice of the window) up to the
# slice's end, four runs at a time. Each slice writes RUN_DIR/slice_FROM.log
# and RUN_DIR/slice_FROM.saif. The recording holds the cell pins alone (trace
# depth 3: bench, design, cell).
define POWER_GATE_SIM
cd $1 && poppy verilate --cc --exe --build -j 4 --timing --trace-saif --trace-underscore --trace-depth 3 \
	--x-initial unique --x-assign unique --prefix Vbench --top-module ddc_slice_tb -o bench -Mdir obj \
	-f files.f $(abspath scripts/power_harness.cpp) > build.log 2>&1 || { tail -n 20 build.log; exit 1; }
cd $1 && xargs -P 4 -n 2 sh -c 'timeout 1800 ./obj/bench +verilator+seed+1 $2 +power_from_ns=$$0 +power_to_ns=$$1 \
	+power_saif=slice_$$0.saif < /dev/null > slice_$$0.log 2>&1 || { echo "slice $$0 failed"; exit 1; }' < slices.txt
endef
