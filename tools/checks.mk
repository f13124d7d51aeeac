# Tool commands for the project's own checks

# Layout database reads, at half the flow's threads so that checks can run beside a flow stage
CHECK_LAYOUT_RUN = $(LAYOUT) -threads 4 -exit

# Simulator: four states, a fixed seed, four threads
SIMULATOR := poppy
SIMULATOR_THREADS := 4

# Run the sources of a file list under a top module: $(call simulate,SOURCES.f,TOP)
simulate = $(SIMULATOR) sim --threads $(SIMULATOR_THREADS) --seed 1 -f $(1) --top $(2)

# The same for a netlist with the kit's cell models, without their timing: $(call simulate_gates,SOURCES.f,TOP,PLUSARGS.f)
simulate_gates = $(SIMULATOR) sim --threads $(SIMULATOR_THREADS) --seed 1 -nospecify --timescale 1ns/1ps -f $(1) -f $(3) \
    --top $(2)

# Equivalence checker, with its reference and job file
EQUIVALENCE_RUN = tools/equivalence.sh

# Bench runs of the design with the hunt probe as a second top module, one thread a run and eight runs
# side by side; the check script adds the file list and the run's plusargs
BENCH_SIMULATE = $(SIMULATOR) sim --threads 1 --seed 1 --timescale 1ns/1ps --top coronet_pua_tb --top hunt_probe
BENCH_JOBS := 8

# Bench runs with the trace of the outputs as a second top module, for the survivors of sign-off's mutant draw
TRACE_SIMULATE = $(SIMULATOR) sim --threads 1 --seed 1 --timescale 1ns/1ps --top coronet_pua_tb --top port_trace

# Proof that a surviving mutant of the ingress equals the ingress from reset
MUTANT_PROOF_RESET := tools/mutant_equivalence.sh
