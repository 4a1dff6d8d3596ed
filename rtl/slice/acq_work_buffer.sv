// Work buffers and transform passes
module acq_work_buffer
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic                                gated_clk,
  input  logic                                rst_n,

  // first pass from the broadcast and the rotators
  input  logic                                first_beat,
  input  logic                                rotated_valid,
  input  logic [LANES-1:0][ROT_BITS-1:0]      rotated_i,
  input  logic [LANES-1:0][ROT_BITS-1:0]      rotated_q,

  // last pass to the squarers
  output logic                                final_valid,
  output logic [LANES-1:0][FINAL_BITS-1:0]    final_i,
  output logic [LANES-1:0][FINAL_BITS-1:0]    final_q,

  // clock gate enable
  output logic                                active
);

  localparam int BANKS = 4;
  localparam int POINT_BITS = 2 * WORK_BITS;
  localparam logic [2:0] PASS_IDLE = 3'd0;
  localparam logic [2:0] PASS_FIRST = 3'd1;
  localparam logic [2:0] PASS_LAST = 3'(PASSES);

  // Sequence the passes
  logic [2:0] pass;
  logic read_active;
  logic [WORK_ADDRESS_BITS-1:0] read_count;
  logic result_valid;
  logic [WORK_ADDRESS_BITS-1:0] butterfly_count;
  logic last_butterfly;

  assign last_butterfly = result_valid && (butterfly_count == '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= PASS_IDLE;
    end else if (first_beat) begin
      pass <= PASS_FIRST;
    end else if (last_butterfly) begin
      if (pass == PASS_LAST) begin
        pass <= PASS_IDLE;
      end else begin
        pass <= pass + 3'd1;
      end
    end
  end

  // Start reading once the previous pass has issued its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= '0;
    end else if (last_butterfly && pass != PASS_LAST) begin
      read_active <= 1'b1;
      read_count <= '0;
    end else if (read_active) begin
      read_active <= (read_count != '1);
      read_count <= read_count + 1'b1;
    end
  end

  // Count butterflies leaving the butterfly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_count <= '0;
    end else if (first_beat) begin
      butterfly_count <= '0;
    end else if (result_valid) begin
      butterfly_count <= butterfly_count + 1'b1;
    end
  end

  assign active = (pass != PASS_IDLE);

  // Select banks and words for reads and writes
  // Set A is banks 0 and 1, set B banks 2 and 3. Pass 1 and 3 write A, 2 and 4 write B, and the pass
  // number's low bit picks the set that a pass reads.
  logic read_set;
  logic write_set;
  logic write_valid;
  logic [3:0][FINAL_BITS-1:0] result_i;
  logic [3:0][FINAL_BITS-1:0] result_q;
  logic [MEMORY_BITS-1:0] even_word;
  logic [MEMORY_BITS-1:0] odd_word;
  logic [BANKS-1:0] write_select;
  logic [BANKS-1:0] read_select;

  assign read_set = pass[0];
  assign write_set = ~pass[0];
  assign write_valid = result_valid && (pass != PASS_LAST);

  assign even_word = {result_q[1][WORK_BITS-1:0], result_i[1][WORK_BITS-1:0],
                      result_q[0][WORK_BITS-1:0], result_i[0][WORK_BITS-1:0]};
  assign odd_word = {result_q[3][WORK_BITS-1:0], result_i[3][WORK_BITS-1:0],
                     result_q[2][WORK_BITS-1:0], result_i[2][WORK_BITS-1:0]};

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      write_select[s] = write_valid && (write_set == s[1]);
      read_select[s] = read_active && (read_set == s[1]);
    end
  end

  // Register every SRAM input at its pins
  logic [BANKS-1:0] sram_enable_q;
  logic [BANKS-1:0] sram_write_q;
  logic [BANKS-1:0] sram_read_q;
  logic [BANKS-1:0][WORK_ADDRESS_BITS-1:0] sram_address_q;
  logic [BANKS-1:0][MEMORY_BITS-1:0] sram_write_data_q;
  logic [BANKS-1:0][MEMORY_BITS-1:0] sram_read_data;
  logic [BANKS-1:0][MEMORY_BITS-1:0] sram_read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q <= '0;
      sram_write_q <= '0;
      sram_read_q <= '0;
    end else begin
      sram_enable_q <= write_select | read_select;
      sram_write_q <= write_select;
      sram_read_q <= read_select;
    end
  end

  // Butterfly w writes word 2w to bank w[6] and word 2w+1 to the other, both at address w. Read cycle c
  // of a pass reads words m, m+128 (c even) or m+256, m+384 (c odd), with m = c/2, from the bank m[0]
  // xor j[0] of word m+128j.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_address_q <= '0;
      sram_write_data_q <= '0;
    end else begin
      for (int s = 0; s < BANKS; s++) begin
        if (write_select[s]) begin
          sram_address_q[s] <= butterfly_count;
        end else begin
          sram_address_q[s] <= {read_count[0], s[0] ^ read_count[1], read_count[7:2]};
        end
        if (s[0] == butterfly_count[6]) begin
          sram_write_data_q[s] <= even_word;
        end else begin
          sram_write_data_q[s] <= odd_word;
        end
      end
    end
  end

  // Instantiate the four work buffers
  for (genvar s = 0; s < BANKS; s++) begin : g_bank
    acq_sram_256x64 u_buffer (
      .clk          (clk),
      .chip_enable  (sram_enable_q[s]),
      .write_enable (sram_write_q[s]),
      .read_enable  (sram_read_q[s]),
      .address      (sram_address_q[s]),
      .write_data   (sram_write_data_q[s]),
      .read_data    (sram_read_data[s])
    );
  end

  // Capture read data at the SRAM pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read_data_q <= '0;
    end else begin
      sram_read_data_q <= sram_read_data;
    end
  end

  // Track reads to the capture registers
  logic [2:0] read_valid;
  logic [2:0] read_odd;
  logic [2:0] read_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_odd <= '0;
      read_swap <= '0;
    end else begin
      read_valid <= {read_valid[1:0], read_active};
      read_odd <= {read_odd[1:0], read_count[0]};
      read_swap <= {read_swap[1:0], read_count[1]};
    end
  end

  // Order the two words of the read set by j
  logic [MEMORY_BITS-1:0] bank_0_word;
  logic [MEMORY_BITS-1:0] bank_1_word;
  logic [MEMORY_BITS-1:0] word_j_even;
  logic [MEMORY_BITS-1:0] word_j_odd;

  assign bank_0_word = read_set ? sram_read_data_q[2] : sram_read_data_q[0];
  assign bank_1_word = read_set ? sram_read_data_q[3] : sram_read_data_q[1];
  assign word_j_even = read_swap[2] ? bank_1_word : bank_0_word;
  assign word_j_odd = read_swap[2] ? bank_0_word : bank_1_word;

  // Hold words j=0,1 for the pair and stash the odd points of words j=2,3
  logic [MEMORY_BITS-1:0] hold_word_0;
  logic [MEMORY_BITS-1:0] hold_word_1;
  logic [MEMORY_BITS-1:0] stash;
  logic even_ready;
  logic stash_pending;

  assign even_ready = read_valid[2] && read_odd[2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_word_0 <= '0;
      hold_word_1 <= '0;
      stash <= '0;
    end else begin
      if (read_valid[2] && !read_odd[2]) begin
        hold_word_0 <= word_j_even;
        hold_word_1 <= word_j_odd;
      end
      stash <= {word_j_odd[MEMORY_BITS-1:POINT_BITS], word_j_even[MEMORY_BITS-1:POINT_BITS]};
    end
  end

  // Load butterfly operands: rotated chips, the pair's even points, or its odd points a cycle later
  logic [3:0][POINT_BITS-1:0] even_points;
  logic [3:0][POINT_BITS-1:0] odd_points;
  logic [3:0][WORK_BITS-1:0] operand_i;
  logic [3:0][WORK_BITS-1:0] operand_q;
  logic operand_valid;

  assign even_points = {word_j_odd[POINT_BITS-1:0], word_j_even[POINT_BITS-1:0],
                        hold_word_1[POINT_BITS-1:0], hold_word_0[POINT_BITS-1:0]};
  assign odd_points = {stash, hold_word_1[MEMORY_BITS-1:POINT_BITS], hold_word_0[MEMORY_BITS-1:POINT_BITS]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i <= '0;
      operand_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (rotated_valid) begin
          operand_i[k] <= WORK_BITS'(signed'(rotated_i[k]));
          operand_q[k] <= WORK_BITS'(signed'(rotated_q[k]));
        end else if (even_ready) begin
          operand_i[k] <= even_points[k][WORK_BITS-1:0];
          operand_q[k] <= even_points[k][POINT_BITS-1:WORK_BITS];
        end else begin
          operand_i[k] <= odd_points[k][WORK_BITS-1:0];
          operand_q[k] <= odd_points[k][POINT_BITS-1:WORK_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stash_pending <= 1'b0;
      operand_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stash_pending <= even_ready;
      operand_valid <= rotated_valid || even_ready || stash_pending;
      result_valid <= operand_valid;
    end
  end

  // Transform four points
  acq_butterfly u_butterfly (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .operand_i (operand_i),
    .operand_q (operand_q),
    .result_i  (result_i),
    .result_q  (result_q)
  );

  // Send the last pass to the squarers
  assign final_valid = result_valid && (pass == PASS_LAST);
  assign final_i = result_i;
  assign final_q = result_q;

  // Count three reset edges for the checks
  // The synchronized reset is unknown for two edges after power-up. Only checks read this, so it has no cells.
  logic [1:0] reset_age = '0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_age < 2'd3) begin
      reset_age <= reset_age + 1'b1;
    end
  end

  // Check one access per SRAM, a drained pipeline at each pass start, and an unbroken first pass
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_age < 2'd3)
    !(|(write_select & read_select)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_age < 2'd3)
    read_active && read_count == '0 |-> !(operand_valid || result_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_age < 2'd3)
    rotated_valid |-> pass == PASS_FIRST);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_age < 2'd3)
    rotated_valid |-> !(even_ready || stash_pending));

endmodule
