// Bench environment

package l2_tb_pkg;

  import l2_ref_model_pkg::*;

  l2_ref_model model;

  // Core clock edges and reset phase
  longint core_edge = 0;
  bit     core_pin_sampled = 1;
  int     core_index = 0;
  bit     core_started = 0;

  // Bus clock edges and reset phase
  longint bus_edge = 0;
  bit     bus_pin_sampled = 1;
  int     bus_index = 0;
  bit     bus_started = 0;

  // Memory controller settings
  int fill_delay_min = 4;
  int fill_delay_max = 20;
  int fill_budget = -1;
  int evict_credit_limit = 15;
  int evict_credit_budget = -1;
  int evict_credit_percent = 100;

  // Print every request, answer and link beat when set
  bit trace = 0;

  // Pass-through results
  longint pass_beats = 0;
  longint pass_idle_checks = 0;

  // Random numbers, independent of the simulator's own generator
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic beat_t random_beat();
    beat_t value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  function automatic line_t make_line(int tag, int set);
    return {27'(tag), 7'(set)};
  endfunction

  function automatic bit [39:0] make_address(line_t line, int beat);
    return {line, 1'(beat), 5'd0};
  endfunction

  // Build a config packet
  // A limit of 0 keeps the limit, and an enable of -1 keeps the enable.
  function automatic beat_t config_packet(int limit, int enable, bit unlock_all);
    beat_t packet;
    packet = '0;
    packet[2:0] = 3'(limit);
    packet[3] = enable >= 0;
    packet[4] = enable > 0;
    packet[5] = unlock_all;
    return packet;
  endfunction

  // Reset phase at the coming core edge
  // Index 1 is the first edge that samples the pin at its new level.
  function automatic int core_next_index(bit pin);
    return pin != core_pin_sampled ? 1 : core_index + 1;
  endfunction

  function automatic bit core_held(bit pin);
    int index;
    index = core_next_index(pin);
    return pin ? index <= 2 : index >= 3;
  endfunction

  function automatic int bus_next_index(bit pin);
    return pin != bus_pin_sampled ? 1 : bus_index + 1;
  endfunction

endpackage
