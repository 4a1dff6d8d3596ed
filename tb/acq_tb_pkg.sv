// Acquisition testbench reference
package acq_tb_pkg;

  // sizes
  localparam int CHIPS = 1023;
  localparam int BINS = 16;
  localparam int RANKS = 8;
  localparam int CONTENTS = 96;
  localparam int LANE_SHIFT = 21;
  localparam int LANE_WORDS = (2 * BINS + 2) / 3;

  // configuration that a dwell takes at its first chip
  typedef struct packed {
    logic [9:0]        taps;
    logic [9:0]        seed;
    logic [5:0]        length;
    logic [15:0]       threshold;
    logic [4:0]        scale;
    logic [15:0][15:0] step;
  } setting_t;

  // record fields
  function automatic logic [63:0] make_record(int dwell, int rank, int bin, int phase, int energy, bit last, bit empty);
    logic [63:0] record;
    record = '0;
    record[15:0] = energy[15:0];
    record[25:16] = phase[9:0];
    record[35:32] = bin[3:0];
    record[38:36] = rank[2:0];
    record[40] = last;
    record[41] = empty;
    record[63:48] = dwell[15:0];
    return record;
  endfunction

  function automatic string show_record(logic [63:0] record);
    return $sformatf("%016h (dwell %0d rank %0d bin %0d phase %0d energy %0d last %0d empty %0d)", record,
                     record[63:48], record[38:36], record[35:32], record[25:16], record[15:0], record[40], record[41]);
  endfunction

  // fates of a dwell's records
  localparam int FATE_SENT = 0;
  localparam int FATE_DROPPED = 1;
  localparam int FATE_EITHER = 2;
  localparam int FATE_UNCHECKED = 3;

  // Records that a dwell must send
  class Expected;
    int          number;
    logic [63:0] records[$];
    logic [63:0] alternative[$];
    int          periods[$];
    int          fate;
    bit          code_error;
    realtime     last_chip_time;
    realtime     first_record_time;
    setting_t    setting;
  endclass

  // Random numbers of the bench's own, so that a run repeats in every simulator
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // Approximate a unit normal by a sum of uniforms
    function real normal();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 6; i++) sum += real'(next()) / 4294967296.0;
      return (sum - 3.0) * 1.4142;
    endfunction
  endclass

  // Code generator states, code chips and the index of each phase
  class Code;
    bit [9:0] taps;
    bit [9:0] seed;
    bit       valid;
    int       state[CHIPS];
    int       sign[2 * CHIPS];
    int       index[CHIPS];

    function new(bit [9:0] taps_value, bit [9:0] seed_value);
      bit [9:0] s;
      bit [9:0] t;
      taps = taps_value;
      seed = seed_value;

      // step the LFSR and check its period
      valid = seed != 0;
      s = seed;
      for (int n = 0; n < CHIPS; n++) begin
        state[n] = int'(s);
        if (n > 0 && s == seed) valid = 0;
        s = {s[8:0], ^(s & taps)};
      end
      if (s != seed) valid = 0;

      // code chips as +1 or -1, twice over for rotation
      for (int m = 0; m < 2 * CHIPS; m++) sign[m] = state[m % CHIPS][9] ? -1 : 1;

      // transform index of each phase
      t = 10'h200;
      for (int p = 0; p < CHIPS; p++) begin
        index[p] = int'(t);
        t = (t >> 1) ^ (t[0] ? taps : 10'h000);
      end
    endfunction
  endclass

  // Energy of one period at every bin and phase, before scale
  class Power;
    longint value[BINS][CHIPS];
  endclass

  // Direct correlation, accumulation, ranking and records
  class Reference;
    int chip_i[CONTENTS][CHIPS];
    int chip_q[CONTENTS][CHIPS];
    int contents;
    int cosine[64];
    int sine[64];
    Power cache[string];
    Code codes[int];
    int correlations;

    function new();
      int quarter[17] = '{32, 32, 31, 31, 30, 28, 27, 25, 23, 20, 18, 15, 12, 9, 6, 3, 0};
      contents = 0;
      correlations = 0;

      // build the rotation table from its first quarter
      for (int m = 0; m <= 16; m++) cosine[m] = quarter[m];
      for (int m = 17; m <= 32; m++) cosine[m] = -quarter[32 - m];
      for (int m = 33; m < 64; m++) cosine[m] = cosine[64 - m];
      for (int m = 0; m < 64; m++) sine[m] = cosine[(m + 48) % 64];
    endfunction

    function Code code(bit [9:0] taps, bit [9:0] seed);
      int key;
      key = int'({taps, seed});
      if (!codes.exists(key)) codes[key] = new(taps, seed);
      return codes[key];
    endfunction

    // Make a period of chips: a code at a phase and Doppler step, with noise
    function int add_content(Random random, bit [9:0] taps, bit [9:0] seed, int phase, int step, real amplitude,
                             real noise, int second_phase = -1, real second_amplitude = 0.0);
      Code c;
      real angle;
      real start;
      real i_value;
      real q_value;
      int id;
      c = code(taps, seed);
      id = contents;
      contents++;
      start = real'(random.range(0, 1023)) / 1024.0 * 6.283185307;
      for (int n = 0; n < CHIPS; n++) begin
        angle = start + 6.283185307 * real'(n * step % 65536) / 65536.0;
        i_value = amplitude * real'(c.sign[n + phase]) * $cos(angle);
        q_value = amplitude * real'(c.sign[n + phase]) * $sin(angle);
        if (second_phase >= 0) begin
          i_value += second_amplitude * real'(c.sign[n + second_phase]) * $cos(angle);
          q_value += second_amplitude * real'(c.sign[n + second_phase]) * $sin(angle);
        end
        chip_i[id][n] = quantize(i_value + noise * random.normal());
        chip_q[id][n] = quantize(q_value + noise * random.normal());
      end
      return id;
    endfunction

    // Make a period of chips: a code at several phases with their own amplitudes, one Doppler step, and noise
    function int add_paths(Random random, bit [9:0] taps, bit [9:0] seed, int phase[$], real amplitude[$], int step,
                           real noise);
      Code c;
      real angle;
      real start;
      real i_value;
      real q_value;
      int id;
      c = code(taps, seed);
      id = contents;
      contents++;
      start = real'(random.range(0, 1023)) / 1024.0 * 6.283185307;
      for (int n = 0; n < CHIPS; n++) begin
        angle = start + 6.283185307 * real'(n * step % 65536) / 65536.0;
        i_value = 0.0;
        q_value = 0.0;
        foreach (phase[j]) begin
          i_value += amplitude[j] * real'(c.sign[n + phase[j]]) * $cos(angle);
          q_value += amplitude[j] * real'(c.sign[n + phase[j]]) * $sin(angle);
        end
        chip_i[id][n] = quantize(i_value + noise * random.normal());
        chip_q[id][n] = quantize(q_value + noise * random.normal());
      end
      return id;
    endfunction

    // Make a period of chips from a fixed pattern
    function int add_pattern(int i_value, int q_value);
      int id;
      id = contents;
      contents++;
      for (int n = 0; n < CHIPS; n++) begin
        chip_i[id][n] = i_value;
        chip_q[id][n] = q_value;
      end
      return id;
    endfunction

    // Make a period of the chips that were taken
    function int add_chips(int i_values[CHIPS], int q_values[CHIPS]);
      int id;
      if (contents == CONTENTS) $fatal(1, "the bench holds at most %0d periods of chips", CONTENTS);
      id = contents;
      contents++;
      chip_i[id] = i_values;
      chip_q[id] = q_values;
      return id;
    endfunction

    // Make a period from the tail of one period and the head of another
    function int add_shifted(int first, int second, int shift);
      int id;
      id = contents;
      contents++;
      for (int n = 0; n < CHIPS; n++) begin
        chip_i[id][n] = n + shift < CHIPS ? chip_i[first][n + shift] : chip_i[second][n + shift - CHIPS];
        chip_q[id][n] = n + shift < CHIPS ? chip_q[first][n + shift] : chip_q[second][n + shift - CHIPS];
      end
      return id;
    endfunction

    static function int quantize(real value);
      int result;
      result = $rtoi(value + (value < 0.0 ? -0.5 : 0.5));
      if (result > 7) result = 7;
      if (result < -8) result = -8;
      return result;
    endfunction

    // Correlate one period with the code at every bin and phase, directly
    function Power power(int content, Code c, logic [15:0][15:0] step);
      string key;
      Power result;
      longint packed_chip[CHIPS][LANE_WORDS];
      longint sum[LANE_WORDS];
      longint lane_sum[2 * BINS];
      int lane_value[2 * BINS];
      int sign[2 * CHIPS];
      int m;
      key = $sformatf("%0d %h %h %h", content, c.taps, c.seed, step);
      if (cache.exists(key)) return cache[key];
      result = new();
      correlations++;
      sign = c.sign;

      // rotate each chip by the Doppler phase of every bin, three values to a word
      for (int n = 0; n < CHIPS; n++) begin
        for (int b = 0; b < BINS; b++) begin
          m = ((n * int'(step[b])) % 65536) >> 10;
          lane_value[2 * b] = (chip_i[content][n] * cosine[m] + chip_q[content][n] * sine[m] + 4) >>> 3;
          lane_value[2 * b + 1] = (chip_q[content][n] * cosine[m] - chip_i[content][n] * sine[m] + 4) >>> 3;
        end
        for (int w = 0; w < LANE_WORDS; w++) begin
          packed_chip[n][w] = 0;
          for (int l = 0; l < 3; l++)
            if (3 * w + l < 2 * BINS) packed_chip[n][w] += longint'(lane_value[3 * w + l]) <<< (LANE_SHIFT * l);
        end
      end

      // Sum chip times code chip at each phase. The sums stay within 2^20, so three share a word exactly.
      for (int p = 0; p < CHIPS; p++) begin
        for (int w = 0; w < LANE_WORDS; w++) sum[w] = 0;
        for (int n = 0; n < CHIPS; n++) begin
          if (sign[n + p] > 0) for (int w = 0; w < LANE_WORDS; w++) sum[w] += packed_chip[n][w];
          else for (int w = 0; w < LANE_WORDS; w++) sum[w] -= packed_chip[n][w];
        end

        // unpack the lanes and square
        for (int w = 0; w < LANE_WORDS; w++) begin
          longint rest;
          longint lane;
          rest = sum[w];
          for (int l = 0; l < 3; l++) begin
            lane = longint'({{43{rest[LANE_SHIFT - 1]}}, rest[LANE_SHIFT - 1:0]});
            if (3 * w + l < 2 * BINS) lane_sum[3 * w + l] = lane;
            rest = (rest - lane) >>> LANE_SHIFT;
          end
        end
        for (int b = 0; b < BINS; b++)
          result.value[b][p] = lane_sum[2 * b] * lane_sum[2 * b] + lane_sum[2 * b + 1] * lane_sum[2 * b + 1];
      end
      cache[key] = result;
      return result;
    endfunction

    // Accumulate a dwell and return its records
    function void records(int dwell, setting_t setting, int period_content[$], ref logic [63:0] result[$]);
      Code c;
      Power powers[$];
      int energy[BINS][CHIPS];
      int top_energy[RANKS];
      int top_bin[RANKS];
      int top_index[RANKS];
      int top_phase[RANKS];
      int count;
      int kept;
      int e;
      longint shifted;
      c = code(setting.taps, setting.seed);
      result.delete();
      if (!c.valid) return;

      // accumulate every bin and phase over the dwell
      for (int period = 0; period < period_content.size(); period++)
        powers.push_back(power(period_content[period], c, setting.step));
      for (int b = 0; b < BINS; b++) begin
        for (int p = 0; p < CHIPS; p++) begin
          for (int period = 0; period < powers.size(); period++) begin
            shifted = powers[period].value[b][p] >>> setting.scale;
            e = shifted > 65535 ? 65535 : int'(shifted);
            if (period == 0) energy[b][p] = e;
            else energy[b][p] = energy[b][p] + e > 65535 ? 65535 : energy[b][p] + e;
          end
        end
      end

      // keep the eight highest in the total order
      count = 0;
      for (int b = 0; b < BINS; b++) begin
        for (int p = 0; p < CHIPS; p++) begin
          int slot;
          if (c.index[p] == 0) continue;
          slot = count;
          while (slot > 0 && ranks_ahead(energy[b][p], b, c.index[p], top_energy[slot - 1], top_bin[slot - 1], top_index[slot - 1]))
            slot--;
          if (slot >= RANKS) continue;
          for (int r = (count < RANKS ? count : RANKS - 1); r > slot; r--) begin
            top_energy[r] = top_energy[r - 1];
            top_bin[r] = top_bin[r - 1];
            top_index[r] = top_index[r - 1];
            top_phase[r] = top_phase[r - 1];
          end
          top_energy[slot] = energy[b][p];
          top_bin[slot] = b;
          top_index[slot] = c.index[p];
          top_phase[slot] = p;
          if (count < RANKS) count++;
        end
      end

      // make a record of each rank at or above the threshold
      kept = 0;
      for (int r = 0; r < count; r++)
        if (top_energy[r] >= int'(setting.threshold)) kept++;
      for (int r = 0; r < kept; r++)
        result.push_back(make_record(dwell, r, top_bin[r], top_phase[r], top_energy[r], r == kept - 1, 0));
      if (kept == 0) result.push_back(make_record(dwell, 0, 0, 0, 0, 1, 1));
    endfunction

    // Order of candidates: energy down, then bin up, then index up
    static function bit ranks_ahead(int energy_a, int bin_a, int index_a, int energy_b, int bin_b, int index_b);
      if (energy_a != energy_b) return energy_a > energy_b;
      if (bin_a != bin_b) return bin_a < bin_b;
      return index_a < index_b;
    endfunction
  endclass

endpackage
