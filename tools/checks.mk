# Command lines of the simulator for the project's own checks

# Run the four-state reset bench
# $(1) is the file list, $(2) the seed. The kit's cell models run without their timing checks.
FOUR_STATE_SIM = poppy sim $(1) --top four_state_tb --seed $(2) -nospecify --threads $(THREADS)

# Run the handshake edge bench
# $(1) is the file list, $(2) the seed.
HANDSHAKE_SIM = poppy sim $(1) --top handshake_edges_tb --seed $(2) -nospecify --threads $(THREADS)

# Run the handshake edge bench on the routed top with its SDF
# $(1) is the file list, $(2) the seed, $(3) the SDF, $(4) its column (min or max), $(5) the list of
# timing-check violations to write, $(6) the bench's plusargs. The SDF is read at the top's instance with
# every timing check on. A violation is listed and leaves the flop's state alone, so the list is judged
# after the run.
HANDSHAKE_TIMED_SIM = poppy sim $(1) --top handshake_edges_tb --seed $(2) -DHANDSHAKE_NETLIST \
  -sdf $(4):handshake_edges_tb.dut=$(3) -tchk_report $(5) --threads $(THREADS) $(6)

# Write the SDF with values for the arcs that timing leaves out, such as reset to Q
HANDSHAKE_SDF_OPTIONS = -compute_unused_arcs

# The simulator's annotation summary, and the words it holds where every SDF cell was found
HANDSHAKE_SDF_SUMMARY = [sdf]
HANDSHAKE_SDF_COMPLETE = matched (0 not found, 0 CELLTYPE mismatch)

# Picoseconds in a unit of the time columns of the simulator's violation list
HANDSHAKE_TCHK_UNIT_PS = 1

# Run the top-level testbench
# $(1) is the file list, $(2) the seed, $(3) the bench's plusargs, $(4) the value that every register and
# memory bit of the design starts from (0, 1 or random:SEED), or empty to start unknown. One thread a run,
# since runs go side by side.
BENCH_SIM = poppy sim $(1) --top soapberry_acq_tb --seed $(2) -nospecify --threads 1 \
  $(if $(4),--two-state=$(4) --two-state-module soapberry_acq) $(3)

# Run the reset order bench
# $(1) is the file list, $(2) the seed, $(3) the bench's plusargs. Every register and memory bit of the top
# starts from a random value drawn from the seed. One thread a run, since runs go side by side.
RESET_ORDER_SIM = poppy sim $(1) --top reset_order_tb --seed $(2) -nospecify --threads 1 \
  --two-state=random:$(2) --two-state-module soapberry_acq $(3)
