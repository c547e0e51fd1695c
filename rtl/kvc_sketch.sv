// Count-min sketch of four rows, each row split over two register-file banks.
// A counted request reads one word per row in cycle 2, increments its lane and writes the whole word
// back two cycles later, and the next two operations on that bank take the word by bypass.
// The aging sweep (halving) and counter reads from the register block use a bank's read port when no
// request needs it, go through the same bypass, and ask for a request bubble after 16 blocked cycles.
module kvc_sketch
  import kvc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic                   request_valid,
  input  logic [ROW_INDEX_W-1:0] request_row_index [ROWS],

  input  logic [23:0]            aging_interval,
  input  logic                   counter_request,
  input  logic [11:0]            counter_index,
  output logic                   counter_ack,
  output logic [COUNTER_W-1:0]   counter_value,

  output logic [COUNTER_W-1:0]   estimate,
  output logic                   bubble_request,
  output logic                   sweep_start,
  output logic                   sweep_active,
  output logic                   clear_done
);

  localparam int BANKS = ROWS * 2;
  localparam int BANK_W = $clog2(BANKS);
  localparam int LANES = SKETCH_WORD_W / COUNTER_W;
  localparam int LANE_W = $clog2(LANES);
  localparam int WAIT_W = $clog2(BANK_WAIT_LIMIT);

  typedef enum logic [1:0] {
    COUNTER_IDLE,
    COUNTER_WAIT,
    COUNTER_FLIGHT,
    COUNTER_ACK
  } counter_state_t;

  function automatic logic [COUNTER_W-1:0] saturating_increment(input logic [COUNTER_W-1:0] count);
    return (count == '1) ? count : count + COUNTER_W'(1);
  endfunction

  // Bank ports
  logic                     read_enable [BANKS];
  logic [WORD_ADDR_W-1:0]   read_address [BANKS];
  logic [SKETCH_WORD_W-1:0] read_data [BANKS];

  // Bank arbitration
  logic [BANKS-1:0]         request_uses;
  logic [BANKS-1:0]         counter_uses;
  logic [BANKS-1:0]         sweep_uses;
  logic [WORD_ADDR_W-1:0]   request_word [BANKS];
  logic [LANE_W-1:0]        request_lane [BANKS];

  // Modify stage (cycle 3)
  logic [BANKS-1:0]         modify_increment;
  logic [BANKS-1:0]         modify_halve;
  logic [WORD_ADDR_W-1:0]   modify_address [BANKS];
  logic [LANE_W-1:0]        modify_lane [BANKS];
  logic [ROWS-1:0]          modify_request_bank;
  logic [SKETCH_WORD_W-1:0] base_word [BANKS];
  logic [COUNTER_W-1:0]     base_lane [BANKS];
  logic [COUNTER_W-1:0]     incremented_lane [BANKS];
  logic [SKETCH_WORD_W-1:0] modified_word [BANKS];

  // Write stage (cycle 4) and the hold stage behind it
  logic [BANKS-1:0]         write_valid;
  logic [WORD_ADDR_W-1:0]   write_address [BANKS];
  logic [SKETCH_WORD_W-1:0] write_word [BANKS];
  logic [BANKS-1:0]         hold_valid;
  logic [WORD_ADDR_W-1:0]   hold_address [BANKS];
  logic [SKETCH_WORD_W-1:0] hold_word [BANKS];

  // Estimate
  logic [COUNTER_W-1:0]     row_count [ROWS];
  logic [COUNTER_W-1:0]     lower_pair [2];

  // Post-reset clear
  logic                     clearing;
  logic [WORD_ADDR_W-1:0]   clear_address;

  // Aging sweep
  logic [23:0]              interval_count;
  logic                     interval_elapsed;
  logic [BANKS-1:0]         sweep_bank_active;
  logic [WORD_ADDR_W-1:0]   sweep_address [BANKS];
  logic [BANKS-1:0]         sweep_last;
  logic [BANKS-1:0]         sweep_bank_next;

  // Bubble requests
  logic [BANKS-1:0]         bank_pending;
  logic [BANKS-1:0]         bank_blocked;
  logic [BANKS-1:0]         bank_wait_expired;
  logic [WAIT_W-1:0]        bank_wait [BANKS];

  // Counter reads
  counter_state_t           counter_state;
  logic [BANK_W-1:0]        counter_bank;
  logic [WORD_ADDR_W-1:0]   counter_word;
  logic [LANE_W-1:0]        counter_lane;
  logic [COUNTER_W-1:0]     counter_base_lane;

  // Register files
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    kvc_regfile_128x64 u_regfile (
      .clk          (core_clk),
      .read_enable  (read_enable[bank]),
      .read_address (read_address[bank]),
      .read_data    (read_data[bank]),
      .write_enable (write_valid[bank]),
      .write_address(write_address[bank]),
      .write_data   (write_word[bank])
    );
  end

  // Read arbitration: request first, then counter read, then sweep
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request_uses[bank] = request_valid && request_row_index[bank/2][0] == bank[0];
      request_word[bank] = request_row_index[bank/2][7:1];
      request_lane[bank] = request_row_index[bank/2][9:8];
      counter_uses[bank] = !request_uses[bank] && counter_state == COUNTER_WAIT && counter_bank == BANK_W'(bank);
      sweep_uses[bank] = !request_uses[bank] && !counter_uses[bank] && sweep_bank_active[bank];
      read_enable[bank] = request_uses[bank] || counter_uses[bank] || sweep_uses[bank];
      read_address[bank] = sweep_address[bank];
      if (request_uses[bank]) begin
        read_address[bank] = request_word[bank];
      end else if (counter_uses[bank]) begin
        read_address[bank] = counter_word;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      modify_address[bank] <= read_address[bank];
      modify_lane[bank] <= request_lane[bank];
    end
    for (int row = 0; row < ROWS; row++) begin
      modify_request_bank[row] <= request_row_index[row][0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      modify_increment <= '0;
      modify_halve <= '0;
    end else begin
      modify_increment <= request_uses;
      modify_halve <= sweep_uses;
    end
  end

  // Modify: bypass from the two younger writes, then increment or halve
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      base_word[bank] = read_data[bank];
      if (write_valid[bank] && write_address[bank] == modify_address[bank]) begin
        base_word[bank] = write_word[bank];
      end else if (hold_valid[bank] && hold_address[bank] == modify_address[bank]) begin
        base_word[bank] = hold_word[bank];
      end
      base_lane[bank] = base_word[bank][modify_lane[bank]*COUNTER_W +: COUNTER_W];
      incremented_lane[bank] = saturating_increment(base_lane[bank]);
      modified_word[bank] = base_word[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        if (modify_halve[bank]) begin
          modified_word[bank][lane*COUNTER_W +: COUNTER_W] = base_word[bank][lane*COUNTER_W +: COUNTER_W] >> 1;
        end else if (modify_lane[bank] == LANE_W'(lane)) begin
          modified_word[bank][lane*COUNTER_W +: COUNTER_W] = incremented_lane[bank];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_address[bank] <= clearing ? clear_address : modify_address[bank];
      write_word[bank] <= clearing ? '0 : modified_word[bank];
      hold_address[bank] <= write_address[bank];
      hold_word[bank] <= write_word[bank];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      hold_valid <= '0;
    end else begin
      write_valid <= clearing ? '1 : (modify_increment | modify_halve);
      hold_valid <= write_valid;
    end
  end

  // Estimate: the smallest of the four updated counters
  always_ff @(posedge core_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      row_count[row] <= incremented_lane[2*row + int'(modify_request_bank[row])];
    end
  end

  assign lower_pair[0] = (row_count[0] < row_count[1]) ? row_count[0] : row_count[1];
  assign lower_pair[1] = (row_count[2] < row_count[3]) ? row_count[2] : row_count[3];

  always_ff @(posedge core_clk) begin
    estimate <= (lower_pair[0] < lower_pair[1]) ? lower_pair[0] : lower_pair[1];
  end

  // Post-reset clear of every word
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + WORD_ADDR_W'(1);
      if (clear_address == '1) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Aging sweep, every bank walks its own 128 words
  assign interval_elapsed = (interval_count + 24'd1) >= aging_interval;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      interval_count <= '0;
      sweep_active <= 1'b0;
      sweep_start <= 1'b0;
      sweep_bank_active <= '0;
    end else begin
      sweep_start <= 1'b0;
      if (sweep_active) begin
        interval_count <= '0;
        sweep_bank_active <= sweep_bank_next;
        if (sweep_bank_next == '0) begin
          sweep_active <= 1'b0;
        end
      end else if (clear_done && aging_interval != '0) begin
        interval_count <= interval_count + 24'd1;
        if (interval_elapsed) begin
          interval_count <= '0;
          sweep_active <= 1'b1;
          sweep_start <= 1'b1;
          sweep_bank_active <= '1;
        end
      end else begin
        interval_count <= '0;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sweep_last[bank] = sweep_address[bank] == '1;
    end
  end

  assign sweep_bank_next = sweep_bank_active & ~(sweep_uses & sweep_last);

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        sweep_address[bank] <= '0;
      end else if (sweep_uses[bank]) begin
        sweep_address[bank] <= sweep_address[bank] + WORD_ADDR_W'(1);
      end
    end
  end

  // Bubble request after 16 blocked cycles of a bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_pending[bank] = sweep_bank_active[bank] || (counter_state == COUNTER_WAIT && counter_bank == BANK_W'(bank));
      bank_blocked[bank] = bank_pending[bank] && !counter_uses[bank] && !sweep_uses[bank];
      bank_wait_expired[bank] = bank_blocked[bank] && bank_wait[bank] == '1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n || !bank_blocked[bank] || bank_wait_expired[bank]) begin
        bank_wait[bank] <= '0;
      end else begin
        bank_wait[bank] <= bank_wait[bank] + WAIT_W'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bubble_request <= 1'b0;
    end else begin
      bubble_request <= bank_wait_expired != '0;
    end
  end

  // Counter reads for the register block, a level handshake
  always_ff @(posedge core_clk) begin
    if (counter_state == COUNTER_IDLE) begin
      counter_bank <= BANK_W'({counter_index[11:10], counter_index[0]});
      counter_word <= counter_index[7:1];
      counter_lane <= counter_index[9:8];
    end
    if (counter_state == COUNTER_FLIGHT) begin
      counter_value <= counter_base_lane;
    end
  end

  assign counter_base_lane = base_word[counter_bank][counter_lane*COUNTER_W +: COUNTER_W];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      counter_state <= COUNTER_IDLE;
      counter_ack <= 1'b0;
    end else begin
      case (counter_state)
        COUNTER_IDLE: begin
          if (counter_request && clear_done) begin
            counter_state <= COUNTER_WAIT;
          end
        end
        COUNTER_WAIT: begin
          if (!counter_request) begin
            counter_state <= COUNTER_IDLE;
          end else if (counter_uses != '0) begin
            counter_state <= COUNTER_FLIGHT;
          end
        end
        COUNTER_FLIGHT: begin
          counter_state <= counter_request ? COUNTER_ACK : COUNTER_IDLE;
          counter_ack <= counter_request;
        end
        default: begin
          if (!counter_request) begin
            counter_state <= COUNTER_IDLE;
            counter_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
