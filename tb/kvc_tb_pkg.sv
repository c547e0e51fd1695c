// Transaction-level reference of the cache, sketch and promotion rules for the testbench
package kvc_tb_pkg;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_AGING = 12'h00C;
  localparam logic [11:0] ADDR_REQUESTS = 12'h020;
  localparam logic [11:0] ADDR_GETS = 12'h024;
  localparam logic [11:0] ADDR_GET_HITS = 12'h028;
  localparam logic [11:0] ADDR_SETS = 12'h02C;
  localparam logic [11:0] ADDR_SETS_KEPT = 12'h030;
  localparam logic [11:0] ADDR_REPORTS = 12'h034;
  localparam logic [11:0] ADDR_REPORT_DROPS = 12'h038;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h03C;
  localparam logic [11:0] ADDR_SKETCH_INDEX = 12'h040;
  localparam logic [11:0] ADDR_SKETCH_VALUE = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h4B56_4331;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0040;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Protocol figures
  localparam int MAY_MISS_CYCLES = 64;
  localparam int RECENT_DEPTH = 8;
  localparam int PRM_DEPTH = 8;
  localparam int HIT_LATENCY_LIMIT = 13;
  localparam int CLEAR_CYCLES = 256;

  // Op encoding
  localparam logic [1:0] OP_GET = 2'd0;
  localparam logic [1:0] OP_SET = 2'd1;
  localparam logic [1:0] OP_PROBE = 2'd2;
  localparam logic [1:0] OP_SET_UNCOUNTED = 2'd3;

  typedef struct {
    logic [1:0]   op;
    logic [127:0] key;
    logic [15:0]  version;
    logic         way;
    logic [5:0]   len;
    logic [15:0]  tag;
    logic [255:0] wdata;
    int           gap;
  } request_t;

  typedef struct {
    request_t request;
    longint   cycle;
    longint   index;
  } accepted_t;

  typedef struct packed {
    logic         hit;
    logic [255:0] value;
    logic [15:0]  tag;
    logic [15:0]  version;
    logic [5:0]   len;
  } response_t;

  typedef struct {
    logic [127:0] key;
    logic [15:0]  estimate;
    longint       cycle;
  } report_t;

  // Pseudo-random source, one state per process
  function automatic logic [31:0] next_random(ref logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic logic [63:0] seed_state(input int unsigned seed, input int unsigned stream);
    logic [63:0] state;
    state = {seed, stream} ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == '0) state = 64'h1;
    for (int i = 0; i < 8; i++) void'(next_random(state));
    return state;
  endfunction

  // Hash
  function automatic logic [127:0] rotl(input logic [127:0] value, input int amount);
    if (amount == 0) return value;
    return (value << amount) | (value >> (128 - amount));
  endfunction

  function automatic logic [9:0] fold10(input logic [127:0] value);
    logic [129:0] extended;
    logic [9:0] result;
    extended = {2'b00, value};
    result = '0;
    for (int j = 0; j < 13; j++) result ^= extended[10*j+:10];
    return result;
  endfunction

  function automatic logic [9:0] row_index(input logic [127:0] key, input int row);
    int rotation[4] = '{0, 41, 82, 123};
    return fold10(rotl(key, rotation[row]));
  endfunction

  function automatic logic [1:0] slice_of(input logic [127:0] key);
    logic [9:0] select = fold10(rotl(key, 19));
    return select[9:8];
  endfunction

  function automatic logic [7:0] set_of(input logic [127:0] key);
    logic [9:0] select = fold10(rotl(key, 19));
    return select[7:0];
  endfunction

  // Key bits [118:109] land on bits [9:0] of the slice-select fold, so flipping them moves the key exactly
  function automatic logic [127:0] key_in_set(input logic [127:0] base, input logic [1:0] slice, input logic [7:0] set);
    logic [9:0] delta = fold10(rotl(base, 19)) ^ {slice, set};
    return base ^ ({118'b0, delta} << 109);
  endfunction

  // Bits [9:0] of a row's rotated key feed bits [9:0] of its fold, so flipping them sets that row's index
  function automatic logic [127:0] key_at_index(input logic [127:0] base, input int row, input logic [9:0] index);
    int rotation[4] = '{0, 41, 82, 123};
    logic [9:0] delta = row_index(base, row) ^ index;
    return base ^ rotl({118'b0, delta}, (128 - rotation[row]) % 128);
  endfunction

  // Serial-number compare
  function automatic bit newer(input logic [15:0] candidate, input logic [15:0] current);
    logic [15:0] distance = candidate - current;
    return distance != 16'h0000 && distance < 16'h8000;
  endfunction

  function automatic string hex128(input logic [127:0] value);
    return $sformatf("%032h", value);
  endfunction

  class kvc_model;
    bit           way_valid[4][256][2];
    bit [127:0]   way_key[4][256][2];
    bit [15:0]    way_version[4][256][2];
    bit [5:0]     way_len[4][256][2];
    bit [255:0]   way_value[4][256][2];
    bit [15:0]    counter[4][1024];
    bit [127:0]   recent[$];
    longint       last_set[bit [127:0]];
    longint       accept_cycle[longint];
    bit [15:0]    threshold;

    // Statistics as the design should count them
    int unsigned  requests;
    int unsigned  gets;
    int unsigned  get_hits;
    int unsigned  sets;
    int unsigned  sets_kept;
    int unsigned  reports;
    int unsigned  report_drops;
    int unsigned  stall_cycles;

    function new();
      threshold = THRESHOLD_RESET;
      clear_core();
    endfunction

    function void clear_core();
      foreach (way_valid[s, t, w]) way_valid[s][t][w] = 1'b0;
      foreach (counter[r, i]) counter[r][i] = '0;
      recent.delete();
      last_set.delete();
      accept_cycle.delete();
      requests = 0;
      gets = 0;
      get_hits = 0;
      sets = 0;
      sets_kept = 0;
      reports = 0;
      report_drops = 0;
      stall_cycles = 0;
    endfunction

    function int held_way(input logic [127:0] key);
      logic [1:0] s = slice_of(key);
      logic [7:0] t = set_of(key);
      for (int w = 0; w < 2; w++)
        if (way_valid[s][t][w] && way_key[s][t][w] == key) return w;
      return -1;
    endfunction

    // Count a request in the sketch and return the updated estimate
    function logic [15:0] count(input logic [127:0] key);
      logic [15:0] estimate = 16'hFFFF;
      for (int r = 0; r < 4; r++) begin
        logic [9:0] index = row_index(key, r);
        if (counter[r][index] != 16'hFFFF) counter[r][index]++;
        if (counter[r][index] < estimate) estimate = counter[r][index];
      end
      return estimate;
    endfunction

    function void note_accept(input longint index, input longint cycle);
      accept_cycle[index] = cycle;
      if (accept_cycle.exists(index - 4096)) accept_cycle.delete(index - 4096);
    endfunction

    // Evaluate one request in request order. The may-miss window of a GET opens when a SET of its key leaves
    // the two-entry skid buffer, which happens no later than the acceptance of the second request behind it.
    function void evaluate(input accepted_t item, output response_t expected, output bit may_miss,
                           output bit counted, output logic [15:0] estimate);
      request_t request = item.request;
      logic [1:0] s = slice_of(request.key);
      logic [7:0] t = set_of(request.key);
      int held = held_way(request.key);

      counted = !request.op[1];
      estimate = counted ? count(request.key) : 16'h0;
      may_miss = 1'b0;
      expected.tag = request.tag;
      expected.value = '0;
      expected.hit = 1'b0;
      expected.version = '0;
      expected.len = '0;

      if (request.op[0]) begin
        bit kept = (held < 0) || newer(request.version, way_version[s][t][held]);
        sets++;
        last_set[request.key] = item.index;
        expected.hit = kept;
        if (kept) begin
          sets_kept++;
          if (held >= 0 && held != int'(request.way)) way_valid[s][t][held] = 1'b0;
          way_valid[s][t][request.way] = 1'b1;
          way_key[s][t][request.way] = request.key;
          way_version[s][t][request.way] = request.version;
          way_len[s][t][request.way] = request.len;
          way_value[s][t][request.way] = request.wdata;
          expected.version = request.version;
          expected.len = request.len;
        end else begin
          expected.version = way_version[s][t][held];
          expected.len = way_len[s][t][held];
        end
      end else begin
        gets++;
        if (held >= 0) begin
          expected.hit = 1'b1;
          expected.value = way_value[s][t][held];
          expected.version = way_version[s][t][held];
          expected.len = way_len[s][t][held];
        end
        if (last_set.exists(request.key)) begin
          longint released = last_set[request.key] + 2;
          if (item.index <= released) may_miss = 1'b1;
          else if (accept_cycle.exists(released) && item.cycle - accept_cycle[released] <= MAY_MISS_CYCLES)
            may_miss = 1'b1;
        end
      end
    endfunction

    function bit recently_reported(input logic [127:0] key);
      foreach (recent[i]) if (recent[i] == key) return 1'b1;
      return 1'b0;
    endfunction

    function void note_report(input logic [127:0] key);
      recent.push_back(key);
      if (recent.size() > RECENT_DEPTH) void'(recent.pop_front());
    endfunction
  endclass

endpackage
