`timescale 1ns / 1ps
// Bench types, reference arithmetic and SRAM fault hooks
package hcu_tb_pkg;

  localparam int ROOT_WIDTH = hcu_pkg::SQRT_WIDTH;

  // Planted SRAM faults
  // A model takes a fault when every word of its place occurs in its
  // instance path. A stuck-at fault forces one bit whenever the address is
  // read. A coupling fault writes the value into the bit at the address
  // when a write makes the same bit of the aggressor address rise, or fall
  // if the fault is planted as falling. Bump fault_generation after
  // changing the list.
  typedef struct {
    string       place;
    int unsigned address;
    int unsigned bit_index;
    bit          value;
    bit          coupled;
    bit          falling;
    int unsigned aggressor;
    int          instances;
  } fault_t;

  fault_t      faults[$];
  int unsigned fault_generation = 0;
  string       sram_paths[$];

  function automatic bit has_text(input string text, input string part);
    if (part.len() == 0)
      return 1'b1;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit place_matches(input string path, input string place);
    int start;
    start = 0;
    if (place.len() == 0)
      return 1'b0;
    for (int i = 0; i <= place.len(); i++)
      if (i == place.len() || place[i] == " ") begin
        if (i > start && !has_text(path, place.substr(start, i - 1)))
          return 1'b0;
        start = i + 1;
      end
    return 1'b1;
  endfunction

  function automatic void plant_stuck(input string place, input int unsigned address,
                                      input int unsigned bit_index, input bit value);
    fault_t fault;
    fault.place = place;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    fault.coupled = 1'b0;
    fault.falling = 1'b0;
    fault.aggressor = 0;
    fault.instances = 0;
    faults.push_back(fault);
  endfunction

  function automatic void plant_coupling(input string place, input int unsigned aggressor,
                                         input int unsigned victim, input int unsigned bit_index,
                                         input bit value, input bit falling = 1'b0);
    fault_t fault;
    fault.place = place;
    fault.address = victim;
    fault.bit_index = bit_index;
    fault.value = value;
    fault.coupled = 1'b1;
    fault.falling = falling;
    fault.aggressor = aggressor;
    fault.instances = 0;
    faults.push_back(fault);
  endfunction

  function automatic bit coupling_fires(input fault_t fault, input bit old_value, input bit new_value);
    return old_value != new_value && new_value != fault.falling;
  endfunction

  // Stimulus random numbers
  // Our own generator gives the same stimulus on every simulator and from
  // every start value of the design.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(input int unsigned seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ {32'h9E37_79B9, seed};
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Link words
  localparam logic [1:0] KIND_HIT = 2'b01;
  localparam logic [1:0] KIND_EPOCH = 2'b10;

  function automatic logic [11:0] to_gray(input logic [11:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [11:0] from_gray(input logic [11:0] gray);
    logic [11:0] value;
    value[11] = gray[11];
    for (int i = 10; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [39:0] hit_word(input int pixel, input logic [31:0] stamp, input int tot);
    return {KIND_HIT, 10'(pixel), to_gray(stamp[16:5]), stamp[4:0], 11'(tot)};
  endfunction

  function automatic logic [39:0] epoch_word(input int epoch);
    return {KIND_EPOCH, 15'(epoch), 23'd0};
  endfunction

  function automatic logic [31:0] stamp_of(input int epoch, input int coarse, input int fine);
    return {15'(epoch), 12'(coarse), 5'(fine)};
  endfunction

  // Coefficient words
  function automatic logic [63:0] energy_word(input int gain, input int offset, input int threshold,
                                              input int curvature, input int inverse);
    return {12'(inverse), 16'(curvature), 12'(threshold), 12'(offset), 12'(gain)};
  endfunction

  function automatic logic [63:0] walk_word(input int p0, input int p1, input int p2);
    return {14'd0, 16'(p2), 14'(p1), 20'(p0)};
  endfunction

  // A plausible sensor: gain 0.7 to 3, small offset and threshold, and a
  // walk of up to a few hundred fine units. p1 is often above small
  // energies, which exercises the RANGE path.
  function automatic void random_coefficients(output logic [63:0] energy, output logic [63:0] walk);
    int gain;
    gain = random_range(720, 3100);
    energy = energy_word(gain, random_range(-60, 60), random_range(2, 30), random_range(0, 3000),
                         (1 << 20) / gain);
    walk = walk_word(random_range(20000, 900000), random_range(0, 40), random_range(-300, 300));
  endfunction

  // Reference arithmetic, bit exact
  function automatic longint square_root(input longint value);
    longint root;
    longint bit_value;
    longint rest;
    root = 0;
    rest = value;
    bit_value = longint'(1) << 30;
    while (bit_value > rest)
      bit_value >>= 2;
    while (bit_value != 0) begin
      if (rest >= root + bit_value) begin
        rest -= root + bit_value;
        root = (root >> 1) + bit_value;
      end else begin
        root >>= 1;
      end
      bit_value >>= 2;
    end
    return root;
  endfunction

  function automatic int seed_entry(input int index);
    return (262144 + 129 + 2 * index) / (2 * (129 + 2 * index));
  endfunction

  function automatic void model_energy(input logic [10:0] tot, input logic [63:0] coef,
                                      output logic [13:0] energy, output bit range);
    longint a;
    longint b;
    longint t;
    longint c;
    longint inverse;
    longint u;
    longint at;
    longint ac4;
    longint v;
    longint magnitude;
    longint limit;
    longint sum;
    longint sum_limit;
    longint disc;
    longint root;
    longint num;
    longint scaled;

    a = longint'(coef[11:0]);
    b = longint'($signed(coef[23:12]));
    t = longint'(coef[35:24]);
    c = longint'(coef[51:36]);
    inverse = longint'(coef[63:52]);

    u = longint'(tot) - b;
    at = (a * t) >>> 8;
    ac4 = (a * c) >>> 4;
    v = 4 * u - at;
    magnitude = v < 0 ? -v : v;
    limit = (longint'(1) << ROOT_WIDTH) - 1;
    range = magnitude > limit;
    if (magnitude > limit)
      magnitude = limit;

    sum = magnitude * magnitude + ac4;
    sum_limit = (longint'(1) << (2 * ROOT_WIDTH)) - 1;
    if (sum > sum_limit) begin
      range = 1'b1;
      disc = sum_limit;
    end else begin
      disc = sum;
    end
    root = square_root(disc);
    num = 4 * u + at + root;

    if (num <= 0) begin
      range = 1'b1;
      energy = '0;
    end else begin
      scaled = (num * inverse + 4096) >>> 13;
      if (scaled > 16383) begin
        range = 1'b1;
        scaled = 16383;
      end
      energy = 14'(scaled);
    end
  endfunction

  function automatic void model_walk(input logic [13:0] energy, input logic [63:0] coef,
                                    output logic [31:0] walk, output bit range);
    longint p0;
    longint p1;
    longint p2;
    longint d;
    longint dn;
    longint r0;
    longint x;
    longint r1;
    longint q;
    int lz;

    p0 = longint'(coef[19:0]);
    p1 = longint'(coef[33:20]);
    p2 = longint'($signed(coef[49:34]));
    d = longint'(energy) - p1;
    range = 1'b0;
    if (d <= 0) begin
      range = 1'b1;
      q = 0;
    end else begin
      lz = 0;
      while (lz < 13 && d[13 - lz] == 1'b0)
        lz++;
      dn = (d << lz) & 16'h3FFF;
      r0 = longint'(seed_entry(int'((dn >> 7) & 63)));
      x = (dn * r0) >>> 8;
      r1 = (r0 * (65536 - x)) >>> 9;
      q = (p0 * r1) >>> (29 - lz);
    end
    walk = 32'(q + p2);
  endfunction

  // Calibrated hit fields
  function automatic void calibrate(input logic [10:0] tot, input logic [31:0] stamp,
                                    input logic [63:0] energy_coef, input logic [63:0] walk_coef,
                                    output logic [13:0] energy, output logic [31:0] corrected,
                                    output logic [31:0] walk, output bit range);
    bit energy_range;
    bit walk_range;
    model_energy(tot, energy_coef, energy, energy_range);
    model_walk(energy, walk_coef, walk, walk_range);
    corrected = stamp - walk;
    range = energy_range | walk_range;
  endfunction

  // Epoch tracker
  // The late window is counted in link edges from the edge that took the
  // last epoch word.
  localparam longint LATE_WINDOW = 1024;

  typedef struct {
    logic [14:0] epoch;
    bit          known;
    bit          locked;
    bit          fresh;
    bit          seen_high;
    longint      epoch_edge;
  } tracker_t;

  function automatic void track_epoch_word(inout tracker_t state, input logic [14:0] number,
                                           input longint taken_edge);
    state.epoch = number;
    state.known = 1'b1;
    state.locked = 1'b1;
    state.fresh = 1'b1;
    state.seen_high = 1'b0;
    state.epoch_edge = taken_edge;
  endfunction

  function automatic bit in_late_window(input tracker_t state, input longint taken_edge);
    return state.fresh && taken_edge - state.epoch_edge <= LATE_WINDOW;
  endfunction

  function automatic void track_hit(inout tracker_t state, input logic [11:0] coarse, input longint taken_edge,
                                    output logic [14:0] epoch, output bit flag_epoch,
                                    output bit flag_late, output bit lost);
    bit low;
    bit high;
    low = coarse < 12'd1024;
    high = coarse >= 12'd3072;
    epoch = state.epoch;
    flag_epoch = 1'b0;
    flag_late = 1'b0;
    lost = 1'b0;
    if (!state.locked) begin
      flag_epoch = 1'b1;
    end else if (in_late_window(state, taken_edge)) begin
      if (high) begin
        epoch = state.epoch - 15'd1;
        flag_late = 1'b1;
      end else if (!low) begin
        state.fresh = 1'b0;
      end
    end else begin
      state.fresh = 1'b0;
      if (high) begin
        state.seen_high = 1'b1;
      end else if (low && state.seen_high) begin
        flag_epoch = 1'b1;
        state.locked = 1'b0;
        lost = 1'b1;
      end
    end
  endfunction

  // Possible tracker epochs after a link reset, one for each number of
  // undecided words that were processed ahead of the flush, with the error
  // words and discards that this number implies
  typedef struct {
    logic [14:0] epoch;
    bit          known;
    int          errors;
    int          discards;
  } choice_t;

  // Scoreboard entries
  localparam byte SKIP_NONE = 0;
  localparam byte SKIP_DROP = 1;
  localparam byte SKIP_LOOSE = 2;

  typedef struct {
    logic [39:0] word;
    bit          marker;
    bit          link_reset;
    bit          optional;
    bit          discardable;
    bit          flushed;
    bit          drop_marked;
    bit          counted;
    byte         skip;
    longint      min_view;
    longint      taken_cycle;
    longint      taken_edge;
  } sent_word_t;

  typedef struct {
    bit          is_flag;
    bit          flag;
    int          pixel;
    logic [63:0] energy_coef;
    logic [63:0] walk_coef;
  } command_t;

endpackage
