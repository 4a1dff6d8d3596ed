// Soapberry-ACQ top level
module soapberry_acq
  import acq_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        fe_clk,
  input  logic        rst_n,
  input  logic        fe_rst_n,
  input  logic        axi_rst_n,
  output logic        axi_aclk,

  // chip input
  input  logic        chip_valid,
  input  logic [3:0]  chip_i,
  input  logic [3:0]  chip_q,

  // candidate stream
  output logic        cand_valid,
  output logic [63:0] cand_data,
  input  logic        cand_ready,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic                               divided_clk;
  logic                               axi_clk;
  logic                               front_clk;
  logic                               core_reset_n;
  logic                               slave_reset_n;
  logic                               chip_reset_n;
  logic                               front_reset_n;
  logic [SLICES-1:0]                  slice_reset_n;

  // register requests
  logic                               write_request;
  logic [7:2]                         write_address;
  logic [31:0]                        write_data;
  logic [3:0]                         write_strobe;
  logic                               read_request;
  logic [7:2]                         read_address;
  logic [31:0]                        read_data;

  // control and status
  logic                               enable;
  logic                               commit_pending;
  logic                               commit_taken;
  logic                               clear;
  logic [LENGTH_BITS-1:0]             staged_length;
  logic [INDEX_BITS-1:0]              staged_taps;
  logic [INDEX_BITS-1:0]              staged_seed;
  logic [ENERGY_BITS-1:0]             staged_threshold;
  logic [SCALE_BITS-1:0]              staged_scale;
  logic [BINS*STEP_BITS-1:0]          staged_steps;
  logic                               running;
  logic                               receiving;
  logic                               code_error;
  logic                               overrun_event;
  logic                               drop_event;
  logic [COUNT_BITS-1:0]              dwells;
  logic [COUNT_BITS-1:0]              bin_cycles;
  logic [COUNT_BITS-1:0]              period_cycles;

  // chips
  logic                               fifo_valid;
  logic [2*CHIP_BITS-1:0]             fifo_chip;
  logic                               write_valid;
  logic [INDEX_BITS-1:0]              write_walsh;
  logic [LANE_BITS-1:0]               write_chip;
  logic                               write_pair;

  // completed periods
  logic                               period_done;
  logic                               period_first;
  logic                               period_last;
  logic                               period_code_error;
  logic                               period_pair;
  logic [COUNT_BITS-1:0]              period_dwell;
  logic [INDEX_BITS-1:0]              dwell_taps;
  logic [ENERGY_BITS-1:0]             dwell_threshold;
  logic [SCALE_BITS-1:0]              dwell_scale;
  logic [BINS*STEP_BITS-1:0]          dwell_steps;

  // broadcast
  logic                               issue_valid;
  logic                               issue_first;
  logic [7:0]                         issue_beat;
  logic [1:0]                         slot;
  logic                               current_first;
  logic                               current_last;
  logic                               read_pair;
  logic [4*2*LANE_BITS-1:0]           pin_data;
  logic                               config_load;
  logic [BINS*STEP_BITS-1:0]          pending_steps;
  logic [SCALE_BITS-1:0]              pending_scale;
  logic                               sequencer_busy;

  // slice ports
  logic [SLICES-1:0]                  bc_valid;
  logic [SLICES-1:0]                  bc_first;
  logic [SLICES*LANES*LANE_BITS-1:0]  bc_chip;
  logic [SLICES-1:0]                  ctl_start;
  logic [2*SLICES-1:0]                ctl_slot;
  logic [SLICES-1:0]                  ctl_first;
  logic [SLICES-1:0]                  ctl_last;
  logic [SLICES-1:0]                  ctl_done;
  logic [SLICES*64-1:0]               cfg_step;
  logic [SLICES*SCALE_BITS-1:0]       cfg_scale;
  logic [SLICES-1:0]                  list_read;
  logic [SLICES-1:0]                  list_valid;
  logic [SLICES*LIST_BITS-1:0]        list_data;

  // records
  logic                               records_start;
  logic [INDEX_BITS-1:0]              map_taps;
  logic [ENERGY_BITS-1:0]             threshold;
  logic [COUNT_BITS-1:0]              dwell;
  logic                               merge_done;
  logic                               merge_busy;
  logic [LIST_DEPTH-1:0]              rank_valid;
  logic [LIST_DEPTH*ENERGY_BITS-1:0]  rank_energy;
  logic [LIST_DEPTH*BIN_BITS-1:0]     rank_bin;
  logic [LIST_DEPTH*INDEX_BITS-1:0]   rank_index;
  logic                               map_done;
  logic                               map_busy;
  logic [LIST_DEPTH*INDEX_BITS-1:0]   rank_phase;
  logic                               builder_busy;
  logic                               push;
  logic                               push_empty;
  logic                               push_last;
  logic [RANK_BITS-1:0]               push_rank;
  logic [BIN_BITS-1:0]                push_bin;
  logic [INDEX_BITS-1:0]              push_phase;
  logic [ENERGY_BITS-1:0]             push_energy;
  logic [COUNT_BITS-1:0]              push_dwell;
  logic [$clog2(QUEUE_DEPTH+1)-1:0]   queue_count;
  logic                               records_busy;

  // Synchronize the resets
  // The slave's reset runs on clk, which keeps running while the core reset stops axi_clk.
  acq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  acq_reset_sync u_axi_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n && axi_rst_n),
    .reset_out_n (slave_reset_n)
  );

  acq_reset_sync u_chip_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n && fe_rst_n),
    .reset_out_n (chip_reset_n)
  );

  acq_reset_sync u_front_reset_sync (
    .clk         (front_clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n && fe_rst_n),
    .reset_out_n (front_reset_n)
  );

  acq_reset_sync u_slice_reset_sync0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (slice_reset_n[0])
  );

  acq_reset_sync u_slice_reset_sync1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (slice_reset_n[1])
  );

  acq_reset_sync u_slice_reset_sync2 (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (slice_reset_n[2])
  );

  acq_reset_sync u_slice_reset_sync3 (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (slice_reset_n[3])
  );

  // Divide the AXI clock
  acq_clock_divider u_clock_divider (
    .clk       (clk),
    .run       (core_reset_n),
    .clock_out (divided_clk)
  );

  // Put every domain on clk in test mode
  acq_clock_mux u_axi_clock_mux (
    .clock_0   (divided_clk),
    .clock_1   (clk),
    .select    (test_mode),
    .clock_out (axi_clk)
  );

  acq_clock_mux u_front_clock_mux (
    .clock_0   (fe_clk),
    .clock_1   (clk),
    .select    (test_mode),
    .clock_out (front_clk)
  );

  assign axi_aclk = axi_clk;

  // Serve AXI4-Lite
  acq_axi_slave u_axi_slave (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .reset_n       (slave_reset_n),
    .test_mode     (test_mode),
    .axi_run       (core_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Keep the registers
  assign running = receiving || sequencer_busy || records_busy;

  acq_register_file u_register_file (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_strobe     (write_strobe),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_data        (read_data),
    .enable           (enable),
    .commit_pending   (commit_pending),
    .commit_taken     (commit_taken),
    .clear            (clear),
    .staged_length    (staged_length),
    .staged_taps      (staged_taps),
    .staged_seed      (staged_seed),
    .staged_threshold (staged_threshold),
    .staged_scale     (staged_scale),
    .staged_steps     (staged_steps),
    .running          (running),
    .code_error       (code_error),
    .overrun_event    (overrun_event),
    .drop_event       (drop_event),
    .dwells           (dwells),
    .bin_cycles       (bin_cycles),
    .period_cycles    (period_cycles)
  );

  // Bring the chips into the core clock
  acq_chip_fifo u_chip_fifo (
    .write_clk     (front_clk),
    .write_reset_n (front_reset_n),
    .chip_valid    (chip_valid),
    .chip_i        (chip_i),
    .chip_q        (chip_q),
    .read_clk      (clk),
    .read_reset_n  (chip_reset_n),
    .scan_en       (scan_en),
    .out_valid     (fifo_valid),
    .out_chip      (fifo_chip)
  );

  // Address each chip by the code
  acq_address_generator u_address_generator (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .chip_reset_n      (chip_reset_n),
    .chip_valid        (fifo_valid),
    .chip              (fifo_chip),
    .enable            (enable),
    .commit_pending    (commit_pending),
    .commit_taken      (commit_taken),
    .staged_length     (staged_length),
    .staged_taps       (staged_taps),
    .staged_seed       (staged_seed),
    .staged_threshold  (staged_threshold),
    .staged_scale      (staged_scale),
    .staged_steps      (staged_steps),
    .write_valid       (write_valid),
    .write_address     (write_walsh),
    .write_chip        (write_chip),
    .write_pair        (write_pair),
    .period_done       (period_done),
    .period_first      (period_first),
    .period_last       (period_last),
    .period_code_error (period_code_error),
    .period_pair       (period_pair),
    .period_dwell      (period_dwell),
    .dwell_taps        (dwell_taps),
    .dwell_threshold   (dwell_threshold),
    .dwell_scale       (dwell_scale),
    .dwell_steps       (dwell_steps),
    .receiving         (receiving),
    .code_error        (code_error),
    .dwells            (dwells)
  );

  // Store the chips in Walsh order
  acq_chip_buffer u_chip_buffer (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_address (write_walsh),
    .write_chip    (write_chip),
    .write_pair    (write_pair),
    .read_valid    (issue_valid),
    .read_beat     (issue_beat),
    .read_pair     (read_pair),
    .pin_data      (pin_data)
  );

  // Sequence periods and slots
  acq_sequencer u_sequencer (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .period_done       (period_done),
    .period_first      (period_first),
    .period_last       (period_last),
    .period_code_error (period_code_error),
    .period_pair       (period_pair),
    .period_dwell      (period_dwell),
    .dwell_taps        (dwell_taps),
    .dwell_threshold   (dwell_threshold),
    .dwell_scale       (dwell_scale),
    .dwell_steps       (dwell_steps),
    .slice_done        (ctl_done),
    .issue_valid       (issue_valid),
    .issue_first       (issue_first),
    .issue_beat        (issue_beat),
    .slot              (slot),
    .current_first     (current_first),
    .current_last      (current_last),
    .read_pair         (read_pair),
    .config_load       (config_load),
    .pending_steps     (pending_steps),
    .pending_scale     (pending_scale),
    .records_start     (records_start),
    .taps              (map_taps),
    .threshold         (threshold),
    .dwell             (dwell),
    .records_busy      (records_busy),
    .clear             (clear),
    .busy              (sequencer_busy),
    .overrun_event     (overrun_event),
    .bin_cycles        (bin_cycles),
    .period_cycles     (period_cycles)
  );

  // Broadcast the beats
  acq_broadcast u_broadcast (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_first        (issue_first),
    .issue_slot         (slot),
    .issue_period_first (current_first),
    .issue_period_last  (current_last),
    .read_pair          (read_pair),
    .pin_data           (pin_data),
    .config_load        (config_load),
    .steps              (pending_steps),
    .scale              (pending_scale),
    .bc_valid           (bc_valid),
    .bc_first           (bc_first),
    .bc_chip            (bc_chip),
    .ctl_start          (ctl_start),
    .ctl_slot           (ctl_slot),
    .ctl_first          (ctl_first),
    .ctl_last           (ctl_last),
    .cfg_step           (cfg_step),
    .cfg_scale          (cfg_scale)
  );

  // Instantiate the slices
  acq_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_reset_n[0]),
    .bc_valid   (bc_valid[0]),
    .bc_first   (bc_first[0]),
    .bc_chip    (bc_chip[0*LANES*LANE_BITS +: LANES*LANE_BITS]),
    .ctl_start  (ctl_start[0]),
    .ctl_slot   (ctl_slot[0*2 +: 2]),
    .ctl_first  (ctl_first[0]),
    .ctl_last   (ctl_last[0]),
    .ctl_done   (ctl_done[0]),
    .cfg_step   (cfg_step[0*64 +: 64]),
    .cfg_scale  (cfg_scale[0*SCALE_BITS +: SCALE_BITS]),
    .list_read  (list_read[0]),
    .list_valid (list_valid[0]),
    .list_data  (list_data[0*LIST_BITS +: LIST_BITS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0*2 +: 2]),
    .scan_out   (scan_out[0*2 +: 2])
  );

  acq_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_reset_n[1]),
    .bc_valid   (bc_valid[1]),
    .bc_first   (bc_first[1]),
    .bc_chip    (bc_chip[1*LANES*LANE_BITS +: LANES*LANE_BITS]),
    .ctl_start  (ctl_start[1]),
    .ctl_slot   (ctl_slot[1*2 +: 2]),
    .ctl_first  (ctl_first[1]),
    .ctl_last   (ctl_last[1]),
    .ctl_done   (ctl_done[1]),
    .cfg_step   (cfg_step[1*64 +: 64]),
    .cfg_scale  (cfg_scale[1*SCALE_BITS +: SCALE_BITS]),
    .list_read  (list_read[1]),
    .list_valid (list_valid[1]),
    .list_data  (list_data[1*LIST_BITS +: LIST_BITS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1*2 +: 2]),
    .scan_out   (scan_out[1*2 +: 2])
  );

  acq_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_reset_n[2]),
    .bc_valid   (bc_valid[2]),
    .bc_first   (bc_first[2]),
    .bc_chip    (bc_chip[2*LANES*LANE_BITS +: LANES*LANE_BITS]),
    .ctl_start  (ctl_start[2]),
    .ctl_slot   (ctl_slot[2*2 +: 2]),
    .ctl_first  (ctl_first[2]),
    .ctl_last   (ctl_last[2]),
    .ctl_done   (ctl_done[2]),
    .cfg_step   (cfg_step[2*64 +: 64]),
    .cfg_scale  (cfg_scale[2*SCALE_BITS +: SCALE_BITS]),
    .list_read  (list_read[2]),
    .list_valid (list_valid[2]),
    .list_data  (list_data[2*LIST_BITS +: LIST_BITS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*2 +: 2]),
    .scan_out   (scan_out[2*2 +: 2])
  );

  acq_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_reset_n[3]),
    .bc_valid   (bc_valid[3]),
    .bc_first   (bc_first[3]),
    .bc_chip    (bc_chip[3*LANES*LANE_BITS +: LANES*LANE_BITS]),
    .ctl_start  (ctl_start[3]),
    .ctl_slot   (ctl_slot[3*2 +: 2]),
    .ctl_first  (ctl_first[3]),
    .ctl_last   (ctl_last[3]),
    .ctl_done   (ctl_done[3]),
    .cfg_step   (cfg_step[3*64 +: 64]),
    .cfg_scale  (cfg_scale[3*SCALE_BITS +: SCALE_BITS]),
    .list_read  (list_read[3]),
    .list_valid (list_valid[3]),
    .list_data  (list_data[3*LIST_BITS +: LIST_BITS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*2 +: 2]),
    .scan_out   (scan_out[3*2 +: 2])
  );

  // Merge the candidate lists
  assign records_busy = merge_busy || map_busy || builder_busy;

  acq_candidate_merge u_candidate_merge (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .start       (records_start),
    .list_read   (list_read),
    .list_valid  (list_valid),
    .list_data   (list_data),
    .done        (merge_done),
    .busy        (merge_busy),
    .rank_valid  (rank_valid),
    .rank_energy (rank_energy),
    .rank_bin    (rank_bin),
    .rank_index  (rank_index)
  );

  // Map indices to code phases
  acq_phase_map u_phase_map (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .start      (merge_done),
    .taps       (map_taps),
    .rank_index (rank_index),
    .done       (map_done),
    .busy       (map_busy),
    .rank_phase (rank_phase)
  );

  // Build the records
  acq_record_builder u_record_builder (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .start       (map_done),
    .rank_valid  (rank_valid),
    .rank_energy (rank_energy),
    .rank_bin    (rank_bin),
    .rank_phase  (rank_phase),
    .threshold   (threshold),
    .dwell       (dwell),
    .queue_count (queue_count),
    .push        (push),
    .push_empty  (push_empty),
    .push_last   (push_last),
    .push_rank   (push_rank),
    .push_bin    (push_bin),
    .push_phase  (push_phase),
    .push_energy (push_energy),
    .push_dwell  (push_dwell),
    .busy        (builder_busy),
    .drop_event  (drop_event)
  );

  // Queue the records for the stream
  acq_record_queue u_record_queue (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_empty  (push_empty),
    .push_last   (push_last),
    .push_rank   (push_rank),
    .push_bin    (push_bin),
    .push_phase  (push_phase),
    .push_energy (push_energy),
    .push_dwell  (push_dwell),
    .count       (queue_count),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_ready  (cand_ready)
  );

endmodule
