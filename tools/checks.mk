# Command lines of the simulator for the project's own checks

# Run the four-state reset bench
# $(1) is the file list, $(2) the seed. The kit's cell models run without their timing checks.
FOUR_STATE_SIM = poppy sim $(1) --top four_state_tb --seed $(2) -nospecify --threads $(THREADS)

# Run the handshake edge bench
# $(1) is the file list, $(2) the seed.
HANDSHAKE_SIM = poppy sim $(1) --top handshake_edges_tb --seed $(2) -nospecify --threads $(THREADS)
