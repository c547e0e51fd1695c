// Write buffer of a slice
//
// A SET takes a free slot at S0 and is kept or released at S2. Kept slots drain
// into the SRAMs oldest first, in an edge with no read, and each freed slot goes
// back to the top as a credit on wb_release. At S0 we compare the request key
// with every slot, and at S2 we hand the way logic the one live writer or
// clearer per way of the request's set, so S2 sees every older kept SET.
module kvc_wbuf
  import kvc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      checks_on,
  input  logic                      scan_en,

  input  logic                      s0_valid,
  input  logic                      s0_write,
  input  logic [KEY_W-1:0]          s0_key,
  input  logic [VERSION_W-1:0]      s0_version,
  input  logic                      s0_way,
  input  logic [SET_W-1:0]          s0_set,
  input  logic [LEN_W-1:0]          s0_len,
  input  logic [VALUE_W-1:0]        s0_value,
  output logic                      s0_pending,
  output logic                      s0_read,

  output logic                      drain,
  output logic                      drain_way,
  output logic                      drain_clear_other,
  output logic [SET_W-1:0]          drain_set,
  output logic [KEY_W-1:0]          drain_key,
  output logic [VERSION_W-1:0]      drain_version,
  output logic [LEN_W-1:0]          drain_len,
  output logic [VALUE_W-1:0]        drain_value,

  input  logic [SET_W-1:0]          s1_set,
  input  logic [VERSION_W-1:0]      s1_version,
  input  logic                      s2_way,
  input  logic                      s2_write,
  input  logic                      s2_keep,
  input  logic                      s2_clear_other,
  output logic [1:0]                writer,
  output logic [1:0]                writer_key_equal,
  output logic [1:0]                writer_newer,
  output logic [1:0][VERSION_W-1:0] writer_version,
  output logic [1:0][LEN_W-1:0]     writer_len,
  output logic [1:0]                clearer,

  input  logic [1:0]                initial_credits,
  output logic [1:0]                wb_release,
  output logic                      wb_urgent
);

  // A requested bubble reaches S0 this many cycles after wb_urgent is high at the pin
  localparam int BUBBLE_DELAY = 3;

  // Slot flags
  logic [WB_DEPTH-1:0] occupied;
  logic [WB_DEPTH-1:0] kept;
  logic [WB_DEPTH-1:0] drained;
  logic [WB_DEPTH-1:0] live_write;
  logic [WB_DEPTH-1:0] live_clear;
  logic [WB_DEPTH-1:0] clear_other;
  logic [WB_DEPTH-1:0][WB_DEPTH-1:0] older;

  // Slot data
  logic [KEY_W-1:0]     slot_key     [WB_DEPTH];
  logic [VERSION_W-1:0] slot_version [WB_DEPTH];
  logic [WB_DEPTH-1:0]  slot_way;
  logic [SET_W-1:0]     slot_set     [WB_DEPTH];
  logic [LEN_W-1:0]     slot_len     [WB_DEPTH];
  logic [VALUE_W-1:0]   slot_value   [WB_DEPTH];
  logic [WB_DEPTH-1:0]  slot_clk;

  // Allocation
  logic [WB_DEPTH-1:0] free_slot;
  logic [WB_DEPTH-1:0] allocate;

  // Pending-key match
  logic [WB_DEPTH-1:0] key_equal;
  logic [WB_DEPTH-1:0] key_equal_s1;
  logic [WB_DEPTH-1:0] key_equal_s2;
  logic [WB_DEPTH-1:0] slot_s1;
  logic [WB_DEPTH-1:0] slot_s2;

  // S2 view and decision
  logic [WB_DEPTH-1:0]      set_equal;
  logic [WB_DEPTH-1:0]      version_newer;
  logic [WB_DEPTH-1:0]      same_set;
  logic [WB_DEPTH-1:0]      slot_newer;
  logic [1:0][WB_DEPTH-1:0] write_hit;
  logic [1:0][WB_DEPTH-1:0] clear_hit;
  logic [WB_DEPTH-1:0]      decide;
  logic                     keep_now;
  logic                     reject_now;
  logic [WB_DEPTH-1:0]      stop_write;
  logic [WB_DEPTH-1:0]      stop_clear;

  // Drain candidate
  logic [WB_DEPTH-1:0] eligible;
  logic [WB_DEPTH-1:0] remaining;
  logic [WB_DEPTH-1:0] first;
  logic [WB_DEPTH-1:0] second;
  logic [WB_DEPTH-1:0] candidate;
  logic                candidate_valid;

  // Credits and bubbles
  logic [WB_COUNT_W-1:0]   kept_count;
  logic [BUBBLE_DELAY-2:0] requested;
  logic [WB_COUNT_W-1:0]   pending_bubbles;
  logic                    missed;
  logic                    stuck;
  logic                    urgent_steady;
  logic                    urgent_keep;
  logic                    urgent_next;

  // Serial-number compare, a distance of 1 to 0x7FFF is newer
  function automatic logic is_newer(logic [VERSION_W-1:0] version, logic [VERSION_W-1:0] reference);
    logic [VERSION_W-1:0] distance;
    distance = version - reference;
    return (distance != '0) && !distance[VERSION_W-1];
  endfunction

  // Allocation, lowest free slot
  assign free_slot = ~occupied & (occupied + 1'b1);
  assign allocate = free_slot & {WB_DEPTH{s0_valid && s0_write}};

  // Slot data, loaded only on allocation
  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_slot

    kvc_clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate[i]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[i])
    );

    logic [KEY_W-1:0]     key;
    logic [VERSION_W-1:0] version;
    logic                 way;
    logic [SET_W-1:0]     set;
    logic [LEN_W-1:0]     len;
    logic [VALUE_W-1:0]   value;

    always_ff @(posedge slot_clk[i]) begin
      key <= s0_key;
      version <= s0_version;
      way <= s0_way;
      set <= s0_set;
      len <= s0_len;
      value <= s0_value;
    end

    assign slot_key[i] = key;
    assign slot_version[i] = version;
    assign slot_way[i] = way;
    assign slot_set[i] = set;
    assign slot_len[i] = len;
    assign slot_value[i] = value;

    // S0 key match
    assign key_equal[i] = occupied[i] && (slot_key[i] == s0_key);

    // S1 set and version compares
    assign version_newer[i] = is_newer(s1_version, slot_version[i]);
    assign set_equal[i] = slot_set[i] == s1_set;

  end

  // S0 read or drain
  assign s0_pending = |(key_equal & ~drained);
  assign s0_read = s0_valid && (s0_write || !s0_pending);
  assign drain = candidate_valid && !s0_read;

  // Compares carried to S2. They hold for every slot allocated before the
  // request reached S0, which covers every kept entry that S2 can see.
  always_ff @(posedge clk) begin
    key_equal_s1 <= key_equal;
    key_equal_s2 <= key_equal_s1;
    slot_s1 <= allocate;
    slot_s2 <= slot_s1;
    same_set <= set_equal;
    slot_newer <= version_newer;
  end

  // Live writer and clearer of each way
  for (genvar w = 0; w < 2; w++) begin : g_view
    if (w == 0) begin : g_way0
      assign write_hit[w] = same_set & live_write & ~slot_way;
      assign clear_hit[w] = same_set & live_clear & slot_way;
    end else begin : g_way1
      assign write_hit[w] = same_set & live_write & slot_way;
      assign clear_hit[w] = same_set & live_clear & ~slot_way;
    end
    assign writer[w] = |write_hit[w];
    assign writer_key_equal[w] = |(write_hit[w] & key_equal_s2);
    assign writer_newer[w] = |(write_hit[w] & slot_newer);
    assign clearer[w] = |clear_hit[w];
  end

  always_comb begin
    writer_version = '0;
    writer_len = '0;
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < WB_DEPTH; i++) begin
        writer_version[w] |= slot_version[i] & {VERSION_W{write_hit[w][i]}};
        writer_len[w] |= slot_len[i] & {LEN_W{write_hit[w][i]}};
      end
    end
  end

  // S2 decision
  assign decide = slot_s2 & {WB_DEPTH{s2_write}};
  assign keep_now = s2_write && s2_keep;
  assign reject_now = s2_write && !s2_keep;

  // A kept SET supersedes every effect of older entries on the ways it writes or clears
  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_supersede
    assign stop_write[i] = same_set[i] && (s2_clear_other || slot_way[i] == s2_way);
    assign stop_clear[i] = same_set[i] && (s2_clear_other || slot_way[i] != s2_way);
  end

  // Slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      kept <= '0;
      drained <= '0;
      live_write <= '0;
      live_clear <= '0;
    end else begin
      for (int i = 0; i < WB_DEPTH; i++) begin
        if (allocate[i]) begin
          occupied[i] <= 1'b1;
          kept[i] <= 1'b0;
          drained[i] <= 1'b0;
          live_write[i] <= 1'b0;
          live_clear[i] <= 1'b0;
        end else if (drained[i]) begin
          occupied[i] <= 1'b0;
          kept[i] <= 1'b0;
          drained[i] <= 1'b0;
          live_write[i] <= 1'b0;
          live_clear[i] <= 1'b0;
        end else if (decide[i]) begin
          occupied[i] <= s2_keep;
          kept[i] <= s2_keep;
          live_write[i] <= s2_keep;
          live_clear[i] <= s2_keep && s2_clear_other;
        end else begin
          if (drain && candidate[i]) begin
            drained[i] <= 1'b1;
          end
          if (keep_now && stop_write[i]) begin
            live_write[i] <= 1'b0;
          end
          if (keep_now && stop_clear[i]) begin
            live_clear[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (decide[i]) begin
        clear_other[i] <= s2_clear_other;
      end
    end
  end

  // Age matrix, older[i][j] set when slot j was allocated before slot i
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < WB_DEPTH; i++) begin
        if (allocate[i]) begin
          older[i] <= occupied;
        end else begin
          older[i] <= older[i] & ~allocate;
        end
      end
    end
  end

  // Drain candidate, the oldest kept entry not yet drained
  assign eligible = occupied & kept & ~drained;
  assign remaining = eligible & ~candidate;

  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_order
    assign first[i] = eligible[i] && !(|(eligible & older[i]));
    assign second[i] = remaining[i] && !(|(remaining & older[i]));
  end

  // The next candidate comes from registers only, so the late S0 match just picks
  // between the current oldest entry and the one behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      candidate_valid <= 1'b0;
    end else if (drain) begin
      candidate <= second;
      candidate_valid <= |second;
    end else begin
      candidate <= first;
      candidate_valid <= |first;
    end
  end

  // Drain data
  always_comb begin
    drain_way = 1'b0;
    drain_clear_other = 1'b0;
    drain_set = '0;
    drain_key = '0;
    drain_version = '0;
    drain_len = '0;
    drain_value = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      drain_way |= slot_way[i] && candidate[i];
      drain_clear_other |= clear_other[i] && candidate[i];
      drain_set |= slot_set[i] & {SET_W{candidate[i]}};
      drain_key |= slot_key[i] & {KEY_W{candidate[i]}};
      drain_version |= slot_version[i] & {VERSION_W{candidate[i]}};
      drain_len |= slot_len[i] & {LEN_W{candidate[i]}};
      drain_value |= slot_value[i] & {VALUE_W{candidate[i]}};
    end
  end

  // Credits returned, rejected and drained entries plus the credits after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_release <= '0;
    end else begin
      wb_release <= initial_credits + {1'b0, reject_now} + {1'b0, drain};
    end
  end

  // Kept entries waiting for a drain
  always_comb begin
    kept_count = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      kept_count += {{(WB_COUNT_W - 1){1'b0}}, eligible[i]};
    end
  end

  // Bubbles requested and not yet at S0
  always_comb begin
    pending_bubbles = {{(WB_COUNT_W - 1){1'b0}}, wb_urgent};
    for (int k = 0; k < BUBBLE_DELAY - 1; k++) begin
      pending_bubbles += {{(WB_COUNT_W - 1){1'b0}}, requested[k]};
    end
  end

  // Urgent request. A candidate that has seen two busy SRAM edges in a row asks for bubbles for
  // every kept entry not yet covered by one in flight. Waiting for the second busy edge lets the
  // free slots of light traffic drain entries without costing a bubble.
  assign stuck = candidate_valid && !drain && missed;
  assign urgent_steady = kept_count > pending_bubbles;
  assign urgent_keep = kept_count >= pending_bubbles;

  always_comb begin
    if (!stuck) begin
      urgent_next = 1'b0;
    end else if (keep_now) begin
      urgent_next = urgent_keep;
    end else begin
      urgent_next = urgent_steady;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missed <= 1'b0;
      wb_urgent <= 1'b0;
      requested <= '0;
    end else begin
      missed <= candidate_valid && !drain;
      wb_urgent <= urgent_next;
      requested <= {requested[BUBBLE_DELAY-3:0], wb_urgent};
    end
  end

  // Checks
  a_slot_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (s0_valid && s0_write) |-> (occupied != '1));
  a_decide_open: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    s2_write |-> ((slot_s2 & occupied & ~kept) != '0));
  a_one_effect_way0: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    ((write_hit[0] | clear_hit[0]) & ((write_hit[0] | clear_hit[0]) - 1'b1)) == '0);
  a_one_effect_way1: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    ((write_hit[1] | clear_hit[1]) & ((write_hit[1] | clear_hit[1]) - 1'b1)) == '0);

endmodule
