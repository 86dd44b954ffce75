// Zippeite-FSC top-level testbench

`timescale 1ns/1ps

module fsc_top_tb;

  localparam int LINES = 8;
  localparam int DESC_BITS = 101;
  localparam int TONE_SLOTS = 12;
  localparam int MAX_HOLDS = 8;

  localparam int MAX_SCRIPT = 8192;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_DESCS = 16384;
  localparam int MAX_RESULTS = 4096;
  localparam int MAX_PENDING = 256;
  localparam int MAX_NOTES = 256;
  localparam int TONE_RING = 65536;

  localparam int MEAS_WAKE_CYCLES = 9;

  localparam int AXI_TIMEOUT = 400;
  localparam int SHOT_TIMEOUT = 40000;
  localparam int RUN_TIMEOUT = 2000000;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_LOAD = 8'h03;
  localparam logic [7:0] OP_SHOT = 8'h05;
  localparam logic [7:0] OP_WAIT_SHOT = 8'h06;
  localparam logic [7:0] OP_READY = 8'h07;
  localparam logic [7:0] OP_IDLE = 8'h08;
  localparam logic [7:0] OP_MEASURE = 8'h09;
  localparam logic [7:0] OP_RST_CORE = 8'h0A;
  localparam logic [7:0] OP_RST_CTL = 8'h0B;
  localparam logic [7:0] OP_WRITE_HOLD = 8'h0C;
  localparam logic [7:0] OP_WAIT_RESPONSE = 8'h0D;
  localparam logic [7:0] OP_TAKE = 8'h0E;
  localparam logic [7:0] OP_READ_IF = 8'h0F;
  localparam logic [7:0] OP_READ_HOLD = 8'h10;
  localparam logic [7:0] OP_TRIGGER_PULSE = 8'h11;
  localparam logic [7:0] OP_CHECK_GATES_SEEN = 8'h12;
  localparam logic [7:0] OP_CHECK_SHOT_CYCLES = 8'h13;
  localparam logic [7:0] OP_PRESENT = 8'h14;
  localparam logic [7:0] OP_NOTE = 8'h15;
  localparam logic [7:0] OP_PRESENT_CYCLE = 8'h16;
  localparam logic [7:0] OP_AXI_PAIR = 8'h17;
  localparam logic [7:0] OP_AXI_PACE = 8'h18;
  localparam logic [7:0] OP_TEST_MODE = 8'h19;
  localparam logic [7:0] OP_UNTIL = 8'h1A;
  localparam logic [7:0] OP_HOLD = 8'h1B;
  localparam logic [7:0] OP_RACE = 8'h1C;
  localparam logic [7:0] OP_BY = 8'h1D;
  localparam logic [7:0] OP_POLL = 8'h1E;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [17:0] REG_STATUS = 18'h00004;
  localparam logic [17:0] REG_SHOT_CTRL = 18'h00100;
  localparam logic [17:0] REG_SHOT_LENGTH = 18'h00104;
  localparam logic [17:0] REG_SHOT_CYCLES = 18'h00108;
  localparam logic [17:0] PARTITION_BASE = 18'h20000;
  localparam logic [17:0] OFFSET_FRAME = 18'h02000;
  localparam logic [17:0] OFFSET_GATES = 18'h02900;

  // Ports
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic [3:0] rdo_valid_i = '0;
  logic [31:0] rdo_qubit_i = '0;
  logic [3:0] rdo_value_i = '0;
  logic [3:0] rdo_ack_o;
  logic [7:0] gen_valid_o;
  logic [7:0] gen_ready_i = '0;
  logic [807:0] gen_desc_o;
  logic shot_trig_i = 1'b0;
  logic shot_busy_o;
  logic [17:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [17:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fsc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .rdo_valid_i(rdo_valid_i),
    .rdo_qubit_i(rdo_qubit_i),
    .rdo_value_i(rdo_value_i),
    .rdo_ack_o(rdo_ack_o),
    .gen_valid_o(gen_valid_o),
    .gen_ready_i(gen_ready_i),
    .gen_desc_o(gen_desc_o),
    .shot_trig_i(shot_trig_i),
    .shot_busy_o(shot_busy_o),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case tables
  logic [127:0] script [0:MAX_SCRIPT-1];
  logic [63:0] words [0:MAX_WORDS-1];
  logic [143:0] descs [0:MAX_DESCS-1];
  logic [63:0] results [0:MAX_RESULTS-1];
  string notes [0:MAX_NOTES-1];

  int unsigned seed;
  int phase;
  real period_ns;
  int errors;
  bit finished;

  // Cycle counters
  int cycle;
  int ctl_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ctl_clk) begin
    ctl_cycle <= ctl_cycle + 1;
  end

  // Failure reporting
  // Keep running after the first twenty, so that the run's figures and its later checks are still reported
  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end else if (errors == 21) begin
      $display("BENCH FAIL cycle %0d: more than 20 errors, the rest are only counted", cycle);
    end
  endtask

  // Reset bookkeeping
  bit core_reset_asserted;
  int core_reset_low_cycle;
  int core_reset_high_cycle;
  bit core_reset_released;
  bit core_reset_bypassed;
  bit core_reset_assert_bypassed;
  bit core_reset_effect_done;
  realtime core_reset_fall_time;
  bit ctl_reset_asserted;
  int ctl_reset_low_cycle;
  int ctl_reset_high_cycle;
  bit ctl_reset_released;
  realtime ctl_reset_fall_time;
  int checks_from_cycle;
  realtime clk_rise_time;
  realtime ctl_rise_time;

  // Core reset window for edge e: the reset takes effect at the second edge after rst_n falls, and captures
  // through the second edge after the release are lost
  function automatic bit core_in_reset(input int edge_cycle);
    if (!core_reset_asserted && !core_reset_released) begin
      return 1'b0;
    end
    // With test_mode high the reset acts at once, without the synchronizer's two edges
    if (edge_cycle < core_reset_low_cycle + (core_reset_assert_bypassed ? 0 : 2)) begin
      return 1'b0;
    end
    if (core_reset_asserted) begin
      return 1'b1;
    end
    return edge_cycle <= core_reset_high_cycle + (core_reset_bypassed ? 0 : 2);
  endfunction

  // Shot state
  bit shot_open;
  bit shot_abandoned;
  bit shot_prefix;
  bit shot_by_axi;
  int shot_number;
  int shot_desc_start;
  int shot_desc_count;
  int shot_result_start;
  int shot_result_count;
  int shot_period_count;
  int shot_period_cycles;
  int trigger_cycle;
  bit busy_rise_pending;
  int busy_rise_cycle;
  bit busy_risen;
  bit busy_fallen;
  int busy_fall_cycle;
  int shot_start_offset;
  bit shot_start_offset_known;
  int last_transfer_cycle;

  int expected_index [4][0:MAX_DESCS-1];
  int expected_count [4];
  int seen_count [4];

  // Per-line order: positions of each partition's descriptors on each line
  int line_position [4][LINES][0:MAX_DESCS-1];
  int line_count [4][LINES];
  int line_seen [4][LINES];
  int entered_count [4];
  int anchor [4];
  bit anchor_valid [4];
  int first_anchor;
  bit first_anchor_valid;

  int result_present_cycle [0:MAX_RESULTS-1];
  bit result_presented [0:MAX_RESULTS-1];
  bit result_scheduled [0:MAX_RESULTS-1];
  int result_due_cycle [0:MAX_RESULTS-1];

  // Pending readout results
  bit pending_valid [0:MAX_PENDING-1];
  int pending_cycle [0:MAX_PENDING-1];
  int pending_lane [0:MAX_PENDING-1];
  int pending_qubit [0:MAX_PENDING-1];
  bit pending_value [0:MAX_PENDING-1];
  int pending_result [0:MAX_PENDING-1];
  int lane_shifts;

  // Throughput window
  bit window_armed;
  int window_start;
  int window_length;
  int window_tones_required;
  int window_transfers;
  int tones_active;
  int tones_max;

  // Generator intervals [transfer edge, transfer edge + dur) by partition and tone slot
  int slot_start [4][16];
  int slot_end [4][16];
  int partition_tone_end [4][0:TONE_RING-1];
  int partition_tones [4];

  // Generator ready held low for chosen descriptors
  int hold_count;
  int hold_partition [MAX_HOLDS];
  int hold_number [MAX_HOLDS];
  int hold_line [MAX_HOLDS];
  int hold_cycles [MAX_HOLDS];
  bit hold_started [MAX_HOLDS];
  int hold_until [MAX_HOLDS];

  // Access racing a shot start
  bit race_pending;
  int race_offset;
  logic [1:0] race_allowed;
  logic [17:0] race_address;
  logic [31:0] race_data;
  int race_alt_start;
  int race_alt_count;

  // AXI accesses taken and answered, counted at ctl_clk edges
  int writes_addressed;
  int writes_with_data;
  int reads_addressed;

  // Feedforward figure
  int ff_max;
  bit ff_seen;

  // Generator ready patterns
  int ready_mode;
  logic [7:0] ready_lines;
  logic [31:0] lfsr;
  int ready_left [LINES];
  logic [7:0] ready_state;

  // Trigger requests
  int trigger_high_from;
  int trigger_high_until;

  // Readout cycles presented whole by the script
  int forced_cycle;
  logic [3:0] forced_valid;
  logic [31:0] forced_qubit;
  logic [3:0] forced_value;
  logic [31:0] lane_noise;

  // Previous-cycle samples
  logic [3:0] last_rdo_valid;
  logic [7:0] last_gen_valid;
  logic [7:0] last_gen_ready;
  logic [807:0] last_gen_desc;

  // AXI bookkeeping
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;
  logic [1:0] last_response;
  bit write_outstanding;
  bit read_outstanding;
  int axi_accesses;
  int read_answer_cycle;
  bit back_to_back;
  realtime ctl_step_time;

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  // Result scheduling
  task automatic schedule_result(input int index, input int at_cycle);
    logic [63:0] record;
    int slot;
    record = results[index];
    slot = -1;
    for (int i = 0; i < MAX_PENDING; i++) begin
      if (!pending_valid[i] && slot < 0) begin
        slot = i;
      end
    end
    if (slot < 0) begin
      fail("result queue full");
      return;
    end
    pending_valid[slot] = 1'b1;
    pending_cycle[slot] = at_cycle;
    pending_lane[slot] = int'(record[25:24]);
    pending_qubit[slot] = int'(record[23:16]);
    pending_value[slot] = record[8];
    pending_result[slot] = index;
    result_scheduled[index] = 1'b1;
    result_due_cycle[index] = at_cycle;
  endtask

  task automatic schedule_results_after(input int partition, input int index, input int at_cycle);
    logic [63:0] record;
    for (int r = shot_result_start; r < shot_result_start + shot_result_count; r++) begin
      record = results[r];
      if (record[63] && int'(record[61:60]) == partition && int'(record[59:48]) == index) begin
        schedule_result(r, at_cycle + int'($signed(record[47:32])));
      end
    end
  endtask

  function automatic bit results_all_presented();
    for (int r = shot_result_start; r < shot_result_start + shot_result_count; r++) begin
      if (!result_presented[r]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit descriptors_all_seen();
    for (int p = 0; p < 4; p++) begin
      if (seen_count[p] != expected_count[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Program-order number of the descriptor that a partition owes next on a line, or -1
  function automatic int line_head(input int partition, input int line);
    int k;
    int count;
    k = line_seen[partition][line];
    count = line_count[partition][line];
    if (count == 0) begin
      return -1;
    end
    if (shot_period_count > 0) begin
      return (k / count) * shot_period_count + line_position[partition][line][k % count];
    end
    if (k >= count) begin
      return -1;
    end
    return line_position[partition][line][k];
  endfunction

  function automatic logic [143:0] expected_record(input int partition, input int number);
    if (shot_period_count > 0) begin
      return descs[expected_index[partition][number % shot_period_count]];
    end
    return descs[expected_index[partition][number]];
  endfunction

  // Untimed streams run under contention that the model does not know, so their tone slots are not predicted
  function automatic bit desc_matches(input logic [DESC_BITS-1:0] desc, input logic [143:0] record);
    logic [DESC_BITS-1:0] mask;
    mask = '1;
    if (!record[106]) begin
      mask[91:88] = 4'h0;
    end
    return (desc & mask) === (record[100:0] & mask);
  endfunction

  // Port register entry order
  task automatic check_entries();
    int entry_partition [LINES];
    int entry_number [LINES];
    int entry_line [LINES];
    int entries;
    int partition;
    int number;
    logic [DESC_BITS-1:0] desc;
    logic [143:0] record;
    entries = 0;
    if (!shot_open || shot_abandoned) begin
      return;
    end

    // Collect the descriptors shown for the first time
    for (int line = 0; line < LINES; line++) begin
      if (gen_valid_o[line] === 1'b1) begin
        desc = gen_desc_o[DESC_BITS*line +: DESC_BITS];
        partition = int'(desc[99:98]);
        number = line_head(partition, line);
        if (number >= 0 && number >= entered_count[partition]) begin
          record = expected_record(partition, number);
          if (desc_matches(desc, record)) begin
            entry_partition[entries] = partition;
            entry_number[entries] = number;
            entry_line[entries] = line;
            entries++;
          end
        end
      end
    end

    // Sort them into program order, since several can enter at one edge
    for (int i = 1; i < entries; i++) begin
      for (int j = i; j > 0 && entry_number[j] < entry_number[j - 1]; j--) begin
        {entry_partition[j], entry_partition[j - 1]} = {entry_partition[j - 1], entry_partition[j]};
        {entry_number[j], entry_number[j - 1]} = {entry_number[j - 1], entry_number[j]};
        {entry_line[j], entry_line[j - 1]} = {entry_line[j - 1], entry_line[j]};
      end
    end

    // Check each against the partition's next entry
    for (int i = 0; i < entries; i++) begin
      partition = entry_partition[i];
      if (entry_number[i] != entered_count[partition]) begin
        fail($sformatf("partition %0d descriptor %0d entered the line %0d port before descriptor %0d entered its port",
                       partition, entry_number[i], entry_line[i], entered_count[partition]));
      end
      entered_count[partition] = entry_number[i] + 1;
    end
  endtask

  // Tone slots: two pulses of one partition never share a slot, and at most TONE_SLOTS play at once
  task automatic check_slot(input int line, input logic [DESC_BITS-1:0] desc);
    int partition;
    int slot;
    int start_edge;
    int length;
    partition = int'(desc[99:98]);
    slot = int'(desc[91:88]);
    start_edge = cycle + 1;
    length = (desc[87:72] == 0) ? 1 : int'(desc[87:72]);
    if (slot >= TONE_SLOTS) begin
      fail($sformatf("line %0d: partition %0d descriptor in tone slot %0d", line, partition, slot));
    end else if (start_edge < slot_end[partition][slot]) begin
      fail($sformatf("partition %0d slot %0d: pulse on line %0d starts at edge %0d while the pulse started at edge %0d plays until edge %0d",
                     partition, slot, line, start_edge, slot_start[partition][slot], slot_end[partition][slot]));
    end
    slot_start[partition][slot] = start_edge;
    slot_end[partition][slot] = start_edge + length;
    partition_tone_end[partition][(start_edge + length) % TONE_RING]++;
    partition_tones[partition]++;
    if (partition_tones[partition] > TONE_SLOTS) begin
      fail($sformatf("partition %0d: %0d tones playing from edge %0d, more than its %0d slots", partition,
                     partition_tones[partition], start_edge, TONE_SLOTS));
    end
  endtask

  task automatic clear_slots();
    for (int p = 0; p < 4; p++) begin
      partition_tones[p] = 0;
      for (int s = 0; s < 16; s++) begin
        slot_start[p][s] = 0;
        slot_end[p][s] = 0;
      end
      for (int i = 0; i < TONE_RING; i++) begin
        partition_tone_end[p][i] = 0;
      end
    end
  endtask

  // Descriptor check at a transfer
  task automatic check_transfer(input int line, input logic [DESC_BITS-1:0] desc);
    int partition;
    int number;
    int position;
    int repeats;
    logic [143:0] record;
    int expected_time;
    int difference;
    int slack;
    int latency;
    int result_index;

    partition = int'(desc[99:98]);
    check_slot(line, desc);
    if (!shot_open || shot_abandoned) begin
      fail($sformatf("line %0d: descriptor of qubit %0d outside a shot", line, desc[99:92]));
      return;
    end
    number = line_head(partition, line);
    if (number < 0) begin
      fail($sformatf("line %0d: partition %0d sent a descriptor after the %0d expected on the line (qubit %0d amp %h)",
                     line, partition, line_count[partition][line], desc[99:92], desc[63:48]));
      return;
    end
    if (shot_period_count > 0) begin
      position = number % shot_period_count;
      repeats = number / shot_period_count;
    end else begin
      position = number;
      repeats = 0;
    end
    record = descs[expected_index[partition][position]];
    line_seen[partition][line]++;
    seen_count[partition]++;
    last_transfer_cycle = cycle;

    if (!desc_matches(desc, record) || line != int'(record[103:101])) begin
      fail($sformatf("partition %0d descriptor %0d on line %0d: got %h, expected %h on line %0d",
                     partition, number, line, desc, record[100:0], record[103:101]));
      $display("  fields got      phase %h freq %h amp %h env %h dur %h slot %0d qubit %0d meas %0d",
               desc[23:0], desc[47:24], desc[63:48], desc[71:64], desc[87:72], desc[91:88], desc[99:92],
               desc[100]);
      $display("  fields expected phase %h freq %h amp %h env %h dur %h slot %0d qubit %0d meas %0d",
               record[23:0], record[47:24], record[63:48], record[71:64], record[87:72], record[91:88],
               record[99:92], record[100]);
    end

    // Timing relative to the partition's first descriptor of the shot
    if (record[106]) begin
      expected_time = int'(record[143:128]) + repeats * shot_period_cycles;
      slack = int'(record[108:107]);
      if (!anchor_valid[partition]) begin
        anchor[partition] = cycle - expected_time;
        anchor_valid[partition] = 1'b1;
        if (slack == 0) begin
          if (!first_anchor_valid) begin
            first_anchor = anchor[partition];
            first_anchor_valid = 1'b1;
            if (!shot_by_axi) begin
              if (!shot_start_offset_known) begin
                shot_start_offset = first_anchor - trigger_cycle;
                shot_start_offset_known = 1'b1;
                $display("  shot start: PC 0 in the instruction register %0d cycles after the trigger",
                         shot_start_offset);
              end else if (first_anchor - trigger_cycle != shot_start_offset) begin
                fail($sformatf("shot %0d starts %0d cycles after its trigger, earlier shots %0d",
                               shot_number, first_anchor - trigger_cycle, shot_start_offset));
              end
            end
          end else if (anchor[partition] != first_anchor) begin
            fail($sformatf("partition %0d starts %0d cycles after partition timing of the first",
                           partition, anchor[partition] - first_anchor));
          end
        end
      end else begin
        difference = cycle - (anchor[partition] + expected_time);
        if (difference < 0 || difference > slack) begin
          fail($sformatf("partition %0d descriptor %0d on gen_* in cycle %0d, expected %0d (allowed late by %0d)",
                         partition, number, cycle, anchor[partition] + expected_time, slack));
        end
        anchor[partition] += difference;
      end
      if (record[110]) begin
        result_index = shot_result_start + int'(record[127:116]);
        if (!result_presented[result_index]) begin
          fail("conditioned descriptor before its result");
        end else begin
          latency = cycle - result_present_cycle[result_index];
          $display("  feedforward partition %0d, branch %0s: result in cycle %0d, descriptor in cycle %0d, %0d cycles",
                   partition, record[109] ? "taken" : "untaken", result_present_cycle[result_index], cycle,
                   latency);
          if (!ff_seen || latency > ff_max) begin
            ff_max = latency;
          end
          ff_seen = 1'b1;
        end
      end
      if (record[111]) begin
        result_index = shot_result_start + int'(record[127:116]);
        if (!result_presented[result_index]) begin
          fail("measurement released before its result");
        end else begin
          latency = cycle - result_present_cycle[result_index];
          $display("  measurement wake-up partition %0d: result in cycle %0d, MEAS descriptor in cycle %0d, %0d cycles",
                   partition, result_present_cycle[result_index], cycle, latency);
          if (latency != MEAS_WAKE_CYCLES) begin
            fail($sformatf("waiting MEAS descriptor %0d cycles after its result, %0d expected", latency,
                           MEAS_WAKE_CYCLES));
          end
        end
      end
    end

    // Throughput window and concurrent tones
    if (window_armed && first_anchor_valid) begin
      if (cycle >= first_anchor + window_start && cycle < first_anchor + window_start + window_length) begin
        window_transfers++;
      end
    end
    schedule_results_after(partition, number, cycle);
  endtask

  // Hold a line's ready low from the cycle in which the chosen descriptor is first on gen_*
  task automatic apply_holds();
    logic [DESC_BITS-1:0] desc;
    int line;
    for (int h = 0; h < hold_count; h++) begin
      line = hold_line[h];
      desc = gen_desc_o[DESC_BITS*line +: DESC_BITS];
      if (!hold_started[h] && shot_open && !shot_abandoned && gen_valid_o[line] === 1'b1 &&
          int'(desc[99:98]) == hold_partition[h] && line_head(hold_partition[h], line) == hold_number[h]) begin
        hold_started[h] = 1'b1;
        hold_until[h] = cycle + hold_cycles[h];
        $display("cycle %0d: gen_ready_i[%0d] low for %0d cycles under partition %0d descriptor %0d", cycle, line,
                 hold_cycles[h], hold_partition[h], hold_number[h]);
      end
      if (hold_started[h] && cycle < hold_until[h]) begin
        ready_state[line] = 1'b0;
      end
    end
  endtask

  // A shot ends only once every MEAS it issued has its result in the latest-result register
  task automatic check_results_before_fall();
    logic [63:0] record;
    logic [143:0] desc_record;
    int partition;
    for (int r = shot_result_start; r < shot_result_start + shot_result_count; r++) begin
      record = results[r];
      if (!record[63] || !result_scheduled[r]) begin
        continue;
      end
      partition = int'(record[61:60]);
      desc_record = expected_record(partition, int'(record[59:48]));
      if (!desc_record[100] || desc_record[99:92] != record[23:16]) begin
        continue;
      end
      if (!result_presented[r]) begin
        fail($sformatf("shot_busy_o fell in cycle %0d before the result of partition %0d MEAS descriptor %0d (qubit %0d), due in cycle %0d",
                       cycle, partition, record[59:48], record[23:16], result_due_cycle[r]));
      end else if (cycle < result_present_cycle[r] + 3) begin
        fail($sformatf("shot_busy_o fell in cycle %0d, %0d cycles after the result of qubit %0d was presented",
                       cycle, cycle - result_present_cycle[r], record[23:16]));
      end
    end
  endtask

  // Bookkeeping at the edge where the synchronized core reset takes effect
  task automatic core_reset_effect();
    core_reset_effect_done = 1'b1;
    if (shot_open) begin
      shot_abandoned = 1'b1;
      shot_open = 1'b0;
      $display("  shot %0d abandoned by rst_n after %0d, %0d, %0d, %0d descriptors", shot_number,
               seen_count[0], seen_count[1], seen_count[2], seen_count[3]);
    end
    for (int i = 0; i < MAX_PENDING; i++) begin
      pending_valid[i] = 1'b0;
    end
    busy_rise_pending = 1'b0;
    busy_risen = 1'b0;
    busy_fallen = 1'b0;
    window_armed = 1'b0;
    hold_count = 0;
    clear_slots();
    $display("cycle %0d: core reset in effect", cycle);
  endtask

  // Per-cycle bench: samples outputs, checks them and drives the clk-domain inputs
  task automatic bench_cycle();
    logic [3:0] valid_now;
    logic [31:0] qubit_now;
    logic [3:0] value_now;
    int chosen [4];
    bit in_reset;
    logic [DESC_BITS-1:0] desc;
    bit transfer_pending [LINES];

    in_reset = core_in_reset(cycle);
    if (in_reset && !core_reset_effect_done) begin
      core_reset_effect();
    end

    // Readout acknowledge
    if (cycle >= checks_from_cycle) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rdo_ack_o[lane] !== (last_rdo_valid[lane] && !in_reset)) begin
          fail($sformatf("rdo_ack_o[%0d] is %b, result presented in the cycle before %b%0s", lane, rdo_ack_o[lane],
                         last_rdo_valid[lane], in_reset ? " during core reset" : ""));
        end
      end
    end

    // Outputs held low in core reset
    if (cycle >= checks_from_cycle && in_reset) begin
      if (gen_valid_o !== 8'h00) begin
        fail($sformatf("gen_valid_o %b during core reset", gen_valid_o));
      end
      if (shot_busy_o !== 1'b0) begin
        fail("shot_busy_o high during core reset");
      end
    end

    // Shot busy
    if (cycle >= checks_from_cycle && !in_reset) begin
      if (shot_busy_o !== 1'b0 && shot_busy_o !== 1'b1) begin
        fail("shot_busy_o unknown");
      end
      if (busy_rise_pending && !busy_risen) begin
        if (!shot_by_axi && cycle < busy_rise_cycle && shot_busy_o) begin
          fail($sformatf("shot_busy_o high before cycle %0d", busy_rise_cycle));
        end
        if (!shot_by_axi && cycle == busy_rise_cycle && !shot_busy_o) begin
          fail($sformatf("shot_busy_o low in cycle %0d, two cycles after shot_trig_i rose", cycle));
        end
        if (shot_busy_o) begin
          busy_risen = 1'b1;
          busy_rise_cycle = cycle;
        end
      end else if (busy_risen && !busy_fallen) begin
        if (!shot_busy_o) begin
          busy_fallen = 1'b1;
          busy_fall_cycle = cycle;
          // A fall while rst_n is low may be the reset itself, which the reset window check covers
          if (!core_reset_asserted) begin
            check_results_before_fall();
          end
        end
      end else if (shot_busy_o) begin
        fail("shot_busy_o high with no shot started");
      end
    end

    // Generator ports
    for (int line = 0; line < LINES; line++) begin
      if (ready_mode == 1 && ready_lines[line]) begin
        if (ready_left[line] <= 0) begin
          ready_state[line] = ~ready_state[line];
          ready_left[line] = 1 + int'(next_random() % 8);
        end
        ready_left[line]--;
      end else if (ready_mode == 2 && ready_lines[line]) begin
        ready_state[line] = (gen_valid_o[line] === 1'b1);
      end else if (ready_mode == 3 && ready_lines[line]) begin
        ready_state[line] = 1'b0;
      end else begin
        ready_state[line] = 1'b1;
      end
    end
    apply_holds();
    if (cycle >= checks_from_cycle) begin
      // Retire the pulses whose last cycle was this one before the transfers at the coming edge
      for (int p = 0; p < 4; p++) begin
        partition_tones[p] -= partition_tone_end[p][(cycle + 1) % TONE_RING];
        partition_tone_end[p][(cycle + 1) % TONE_RING] = 0;
      end
      for (int line = 0; line < LINES; line++) begin
        desc = gen_desc_o[DESC_BITS*line +: DESC_BITS];
        if (gen_valid_o[line] !== 1'b0 && gen_valid_o[line] !== 1'b1) begin
          fail($sformatf("gen_valid_o[%0d] unknown", line));
        end
        if (last_gen_valid[line] && !last_gen_ready[line] && !in_reset) begin
          if (!gen_valid_o[line]) begin
            fail($sformatf("line %0d dropped gen_valid_o before the generator was ready", line));
          end else if (desc !== last_gen_desc[DESC_BITS*line +: DESC_BITS]) begin
            fail($sformatf("line %0d changed its descriptor while stalled", line));
          end
        end
        transfer_pending[line] = gen_valid_o[line] && ready_state[line];
      end

      // Record entries before the transfers move each line's head
      if (!in_reset) begin
        check_entries();
      end
      for (int line = 0; line < LINES; line++) begin
        if (transfer_pending[line]) begin
          check_transfer(line, gen_desc_o[DESC_BITS*line +: DESC_BITS]);
        end
      end
      tones_active = partition_tones[0] + partition_tones[1] + partition_tones[2] + partition_tones[3];
      if (window_armed && first_anchor_valid && cycle >= first_anchor + window_start &&
          cycle < first_anchor + window_start + window_length && tones_active > tones_max) begin
        tones_max = tones_active;
      end
    end
    gen_ready_i = ready_state;
    last_gen_valid = gen_valid_o;
    last_gen_ready = ready_state;
    last_gen_desc = gen_desc_o;

    // Readout lanes
    valid_now = '0;
    for (int lane = 0; lane < 4; lane++) begin
      chosen[lane] = -1;
    end
    for (int i = 0; i < MAX_PENDING; i++) begin
      if (pending_valid[i] && pending_cycle[i] <= cycle) begin
        if (chosen[pending_lane[i]] < 0) begin
          chosen[pending_lane[i]] = i;
        end else begin
          pending_cycle[i] = cycle + 1;
          lane_shifts++;
        end
      end
    end
    // Drive idle lanes with noise, which the capture must ignore
    lane_noise ^= lane_noise << 13;
    lane_noise ^= lane_noise >> 17;
    lane_noise ^= lane_noise << 5;
    qubit_now = lane_noise;
    value_now = lane_noise[13:10];
    for (int lane = 0; lane < 4; lane++) begin
      if (chosen[lane] >= 0) begin
        valid_now[lane] = 1'b1;
        qubit_now[8*lane +: 8] = 8'(pending_qubit[chosen[lane]]);
        value_now[lane] = pending_value[chosen[lane]];
        pending_valid[chosen[lane]] = 1'b0;
        if (pending_result[chosen[lane]] >= 0) begin
          result_presented[pending_result[chosen[lane]]] = 1'b1;
          result_present_cycle[pending_result[chosen[lane]]] = cycle;
        end
      end
    end
    if (forced_cycle == cycle) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (chosen[lane] >= 0) begin
          fail($sformatf("lane %0d: a scheduled result meets a cycle that the script presents whole", lane));
        end
      end
      valid_now = forced_valid;
      qubit_now = forced_qubit;
      value_now = forced_value;
    end
    rdo_valid_i = valid_now;
    rdo_qubit_i = qubit_now;
    rdo_value_i = value_now;
    last_rdo_valid = valid_now;

    // Shot trigger
    shot_trig_i = (cycle >= trigger_high_from && cycle < trigger_high_until);

    // AXI responses hold until taken
    if (ctl_clk && cycle >= checks_from_cycle && ctl_rst_n) begin
      if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp !== last_bresp)) begin
        fail("BVALID or BRESP changed before BREADY");
      end
      if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp))
      begin
        fail("RVALID, RDATA or RRESP changed before RREADY");
      end
    end
    if (ctl_clk) begin
      last_bvalid = s_axi_bvalid && ctl_rst_n;
      last_bready = s_axi_bready;
      last_bresp = s_axi_bresp;
      last_rvalid = s_axi_rvalid && ctl_rst_n;
      last_rready = s_axi_rready;
      last_rdata = s_axi_rdata;
      last_rresp = s_axi_rresp;
    end

    // AXI outputs in control reset
    if (ctl_clk && cycle >= checks_from_cycle) begin
      if ((ctl_reset_asserted && ctl_cycle >= ctl_reset_low_cycle + 2) ||
          (ctl_reset_released && ctl_cycle <= ctl_reset_high_cycle + 2)) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000) begin
          fail($sformatf("AXI ready or valid high in control reset: aw %b w %b ar %b b %b r %b", s_axi_awready,
                         s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        end
      end
    end

    if (cycle > RUN_TIMEOUT) begin
      fail("watchdog: run exceeded its cycle budget");
      $finish;
    end
  endtask

  always @(negedge clk) begin
    #0.001;
    bench_cycle();
  end

  // AXI responses only for accesses taken, counted at each ctl_clk edge
  always @(posedge ctl_clk) begin
    if (ctl_reset_asserted) begin
      if (ctl_cycle + 1 >= ctl_reset_low_cycle + 2) begin
        writes_addressed = 0;
        writes_with_data = 0;
        reads_addressed = 0;
      end
    end else if (ctl_cycle >= 2) begin
      if (s_axi_bvalid === 1'b1 && (writes_addressed == 0 || writes_with_data == 0)) begin
        fail($sformatf("BVALID with no write taken (addresses %0d, data %0d)", writes_addressed, writes_with_data));
      end
      if (s_axi_rvalid === 1'b1 && reads_addressed == 0) begin
        fail("RVALID with no read taken");
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        writes_addressed++;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        writes_with_data++;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        reads_addressed++;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        writes_addressed--;
        writes_with_data--;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        reads_addressed--;
      end
    end
  end

  // Reset windows at the ports
  // A window opens when a reset pin falls with test_mode low and closes three rising edges of the domain's clock
  // after the pin rises. Every output of the domain is a flop, so in this zero-delay simulation an output that
  // changes away from a rising edge of its own clock inside the window shows a reset asserted between edges.
  bit core_watch;
  bit ctl_watch;
  int core_high_edges;
  int ctl_high_edges;
  realtime core_pin_fall_time;
  realtime ctl_pin_fall_time;
  int core_falls_busy;
  int ctl_falls_busy;
  int reset_edge_misses;
  int reset_edge_unreported;

  always @(negedge rst_n) begin
    if (test_mode === 1'b0) begin
      core_watch = 1'b1;
      core_high_edges = 0;
      core_pin_fall_time = $realtime;
    end
  end

  always @(negedge ctl_rst_n) begin
    if (test_mode === 1'b0) begin
      ctl_watch = 1'b1;
      ctl_high_edges = 0;
      ctl_pin_fall_time = $realtime;
    end
  end

  always @(posedge clk) begin
    if (core_watch && rst_n === 1'b1) begin
      core_high_edges++;
      if (core_high_edges >= 3) begin
        core_watch = 1'b0;
      end
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_watch && ctl_rst_n === 1'b1) begin
      ctl_high_edges++;
      if (ctl_high_edges >= 3) begin
        ctl_watch = 1'b0;
      end
    end
  end

  // Report the first misses in full and count the rest, so that later checks of the run still get reported
  task automatic reset_edge_miss(input string name, input string value, input string clock_name,
                                 input realtime since_edge, input string reset_name, input realtime since_fall);
    reset_edge_misses++;
    if (reset_edge_misses <= 4) begin
      fail($sformatf("%s changed to %s at %0.3f ns, %0.3f ns after the last rising edge of %s and %0.3f ns after %s fell",
                     name, value, $realtime, since_edge, clock_name, since_fall, reset_name));
    end else begin
      reset_edge_unreported++;
    end
  endtask

  task automatic core_output_changed(input string name, input string value);
    if (core_watch && test_mode === 1'b0 && cycle >= checks_from_cycle && $realtime != clk_rise_time) begin
      reset_edge_miss(name, value, "clk", $realtime - clk_rise_time, "rst_n", $realtime - core_pin_fall_time);
    end
  endtask

  task automatic ctl_output_changed(input string name, input string value);
    if (ctl_watch && test_mode === 1'b0 && cycle >= checks_from_cycle && $realtime != ctl_rise_time) begin
      reset_edge_miss(name, value, "ctl_clk", $realtime - ctl_rise_time, "ctl_rst_n", $realtime - ctl_pin_fall_time);
    end
  endtask

  // Watch every output of each domain
  always @(rdo_ack_o) core_output_changed("rdo_ack_o", $sformatf("%b", rdo_ack_o));
  always @(gen_valid_o) core_output_changed("gen_valid_o", $sformatf("%b", gen_valid_o));
  always @(gen_desc_o) core_output_changed("gen_desc_o", "a new value");
  always @(shot_busy_o) core_output_changed("shot_busy_o", $sformatf("%b", shot_busy_o));
  always @(s_axi_awready) ctl_output_changed("s_axi_awready", $sformatf("%b", s_axi_awready));
  always @(s_axi_wready) ctl_output_changed("s_axi_wready", $sformatf("%b", s_axi_wready));
  always @(s_axi_bresp) ctl_output_changed("s_axi_bresp", $sformatf("%b", s_axi_bresp));
  always @(s_axi_bvalid) ctl_output_changed("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
  always @(s_axi_arready) ctl_output_changed("s_axi_arready", $sformatf("%b", s_axi_arready));
  always @(s_axi_rdata) ctl_output_changed("s_axi_rdata", $sformatf("%h", s_axi_rdata));
  always @(s_axi_rresp) ctl_output_changed("s_axi_rresp", $sformatf("%b", s_axi_rresp));
  always @(s_axi_rvalid) ctl_output_changed("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));

  // Clocks
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end

    // Split the period on the 1 ps grid so that the halves add up to it exactly
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk_rise_time = $realtime;
      if (!ctl_clk) begin
        ctl_rise_time = $realtime;
      end
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Control-domain step: the next clk falling edge in the first half of a ctl_clk cycle
  task automatic ctl_step();
    do begin
      @(negedge clk);
    end while (!ctl_clk);
    ctl_step_time = $realtime;
  endtask

  // Offer the next access in the cycle after the last response when back to back, else one cycle later
  task automatic ctl_offer_step();
    if (!back_to_back || $realtime != ctl_step_time) begin
      ctl_step();
    end
  endtask

  task automatic axi_address_write(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobes);
    bit address_done;
    bit data_done;
    int waited;
    ctl_offer_step();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      ctl_step();
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h: address or data never taken", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    write_outstanding = 1'b1;
  endtask

  task automatic axi_take_write(output logic [1:0] response);
    int waited;
    s_axi_bready = 1'b1;
    waited = 0;
    response = 2'bxx;
    while (1) begin
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        ctl_step();
          s_axi_bready = 1'b0;
        write_outstanding = 1'b0;
        return;
      end
      ctl_step();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("AXI write response never came");
        s_axi_bready = 1'b0;
        write_outstanding = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_address_read(input logic [17:0] address);
    int waited;
    ctl_offer_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (1) begin
      if (s_axi_arvalid && s_axi_arready) begin
        ctl_step();
          s_axi_arvalid = 1'b0;
        read_outstanding = 1'b1;
        return;
      end
      ctl_step();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h: address never taken", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_take_read(output logic [31:0] data, output logic [1:0] response);
    int waited;
    s_axi_rready = 1'b1;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    while (1) begin
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        read_answer_cycle = cycle;
        ctl_step();
          s_axi_rready = 1'b0;
        read_outstanding = 1'b0;
        return;
      end
      ctl_step();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("AXI read response never came");
        s_axi_rready = 1'b0;
        read_outstanding = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_write(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    axi_address_write(address, data, strobes);
    axi_take_write(response);
    axi_accesses++;
  endtask

  task automatic axi_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_address_read(address);
    axi_take_read(data, response);
    axi_accesses++;
  endtask

  task automatic write_expect(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    if (response !== expected) begin
      fail($sformatf("AXI write %h to %h with strobes %b: response %0d, expected %0d", data, address, strobes,
                     response, expected));
    end
  endtask

  task automatic read_expect(input logic [17:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response) begin
      fail($sformatf("AXI read of %h: response %0d, expected %0d", address, response, expected_response));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("AXI read of %h: %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // Offer a write and a read together. Mode 0 offers both in one cycle, 1 the read while the write is in progress,
  // 2 the read between write address and data, and 3 the write while the read is in progress.
  task automatic axi_pair(input logic [1:0] mode, input logic [17:0] write_address, input logic [31:0] write_data,
                          input logic [17:0] read_address, input logic [31:0] data_before, input logic [31:0] data_after,
                          input logic [31:0] mask, input logic [1:0] write_expected, input logic [1:0] read_expected);
    int step;
    int address_step;
    int data_step;
    int read_step;
    int aw_edge;
    int b_edge;
    int ar_edge;
    int r_edge;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [31:0] expected;
    bit read_first;

    // Offer steps, with -1 for the step after the write's address and data are taken
    case (mode)
      2'd0: begin
        address_step = 0;
        data_step = 0;
        read_step = 0;
      end
      2'd1: begin
        address_step = 0;
        data_step = 0;
        read_step = -1;
      end
      2'd2: begin
        address_step = 0;
        data_step = 3;
        read_step = 1;
      end
      default: begin
        address_step = 1;
        data_step = 1;
        read_step = 0;
      end
    endcase
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    ar_done = 1'b0;
    r_done = 1'b0;
    aw_edge = 0;
    b_edge = 0;
    ar_edge = 0;
    r_edge = 0;
    write_response = 2'bxx;
    read_response = 2'bxx;
    data = 'x;
    step = 0;
    while (!(b_done && r_done)) begin
      ctl_step();
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (ar_done) begin
        s_axi_arvalid = 1'b0;
      end

      // Offer the channels that are due
      if (!aw_done && step >= address_step) begin
        s_axi_awaddr = write_address;
        s_axi_awvalid = 1'b1;
      end
      if (!w_done && step >= data_step) begin
        s_axi_wdata = write_data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
      end
      if (!ar_done && (read_step >= 0 ? step >= read_step : (aw_done && w_done && !s_axi_awvalid && !s_axi_wvalid)))
      begin
        s_axi_araddr = read_address;
        s_axi_arvalid = 1'b1;
      end

      // Handshakes at the coming ctl_clk edge
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        aw_edge = step;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
        ar_edge = step;
      end
      if (!b_done && s_axi_bvalid) begin
        b_done = 1'b1;
        b_edge = step;
        write_response = s_axi_bresp;
      end
      if (!r_done && s_axi_rvalid) begin
        r_done = 1'b1;
        r_edge = step;
        read_response = s_axi_rresp;
        data = s_axi_rdata;
      end
      step++;
      if (step > AXI_TIMEOUT) begin
        fail($sformatf("AXI pair, write %h and read %h: no response", write_address, read_address));
        break;
      end
    end
    ctl_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_accesses += 2;
    if (!(b_done && r_done)) begin
      return;
    end

    // Check that neither address is taken while the other access waits for its response
    if (ar_edge < b_edge && aw_edge < r_edge) begin
      fail($sformatf("AXI pair mode %0d: read of %h taken at step %0d and write to %h at step %0d overlap (responses at %0d and %0d)",
                     mode, read_address, ar_edge, write_address, aw_edge, r_edge, b_edge));
    end
    read_first = r_edge <= aw_edge;
    expected = read_first ? data_before : data_after;
    $display("  AXI pair mode %0d: %0s first, write to %h %0s, read of %h %h", mode, read_first ? "read" : "write",
             write_address, write_response == OKAY ? "OKAY" : "SLVERR", read_address, data);
    if (write_response !== write_expected) begin
      fail($sformatf("AXI pair: write %h to %h: response %0d, expected %0d", write_data, write_address,
                     write_response, write_expected));
    end
    if (read_response !== read_expected) begin
      fail($sformatf("AXI pair: read of %h: response %0d, expected %0d", read_address, read_response, read_expected));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("AXI pair: read of %h %0s the write: %h, expected %h under mask %h", read_address,
                     read_first ? "before" : "after", data, expected, mask));
    end
  endtask

  // Read, and give the ctl_clk edge, counted as ctl_cycle counts it, at which the slave took the address
  task automatic axi_read_timed(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response,
                                output int taken_edge);
    axi_address_read(address);
    taken_edge = ctl_cycle;
    axi_take_read(data, response);
    axi_accesses++;
  endtask

  // Offer a write so that the slave takes its address and data at the ctl_clk edge at clk edge edge_cycle, and give
  // the edge at which it took them. The slave raises its ready only after it has seen the valid, so the write is
  // offered lead ctl_clk cycles before the cycle that ends at that edge.
  task automatic axi_write_at(input logic [17:0] address, input logic [31:0] data, input int edge_cycle,
                              input int lead, output logic [1:0] response, output int taken_cycle);
    bit saved_pace;
    after_edge(edge_cycle - 2 * lead - 1);
    @(negedge clk);
    if (cycle != edge_cycle - 2 * lead - 1 || ctl_clk) begin
      fail($sformatf("script offers a write for cycle %0d in cycle %0d, ctl_clk %b", edge_cycle, cycle, ctl_clk));
    end
    saved_pace = back_to_back;
    back_to_back = 1'b1;
    ctl_step_time = $realtime;
    axi_address_write(address, data, 4'hF);
    back_to_back = saved_pace;
    taken_cycle = cycle;
    axi_take_write(response);
    axi_accesses++;
  endtask

  // Resets, released at the clk falling edge that the phase selects
  task automatic release_edge();
    do begin
      @(negedge clk);
    end while (ctl_clk != (phase == 0));
  endtask

  // Align 0 takes the next clk edge, 1 one where ctl_clk rises and 2 one where it falls
  task automatic core_reset(input bit asserted, input int offset_ps, input int align, input bit present = 1'b0,
                            input bit busy = 1'b0);
    bit outputs_high;
    if (asserted) begin
      if (present) begin
        // Present a result on every lane in the cycle before the chosen edge, so that rdo_ack_o is high as rst_n falls
        do begin
          @(negedge clk);
        end while ((align == 1 && ctl_clk) || (align == 2 && !ctl_clk));
        forced_cycle = cycle;
        forced_valid = 4'hF;
        forced_qubit = 32'hF3F2_F1F0;
        forced_value = 4'b0110;
        @(posedge clk);
      end else begin
        do begin
          @(posedge clk);
        end while ((align == 1 && !ctl_clk) || (align == 2 && ctl_clk));
      end
      #(offset_ps * 0.001);

      // Check that the port check has something to watch
      outputs_high = shot_busy_o === 1'b1 || (|gen_valid_o) === 1'b1 || (|rdo_ack_o) === 1'b1;
      rst_n = 1'b0;
      core_reset_asserted = 1'b1;
      core_reset_released = 1'b0;
      core_reset_low_cycle = cycle;
      core_reset_assert_bypassed = test_mode;
      core_reset_effect_done = 1'b0;
      core_reset_fall_time = $realtime;
      $display("cycle %0d: rst_n asserted %0d ps after a clk edge, ctl_clk %0s, shot_busy_o %b gen_valid_o %b rdo_ack_o %b",
               cycle, offset_ps, ctl_clk ? "high" : "low", shot_busy_o, gen_valid_o, rdo_ack_o);
      if (outputs_high && !test_mode) begin
        core_falls_busy++;
      end
      if (busy && !outputs_high) begin
        fail("rst_n fell with shot_busy_o, gen_valid_o and rdo_ack_o all low, which the script meant to avoid");
      end
    end else begin
      release_edge();
      check_core_reset_width();
      rst_n = 1'b1;
      core_reset_asserted = 1'b0;
      core_reset_released = 1'b1;
      core_reset_bypassed = test_mode;
      core_reset_high_cycle = cycle;
      $display("cycle %0d: rst_n released, ctl_clk %0s%0s", cycle, ctl_clk ? "high" : "low",
               test_mode ? ", test_mode high" : "");
    end
  endtask

  // Reset pins must stay low for three cycles of their own clock
  task automatic check_core_reset_width();
    if ($realtime - core_reset_fall_time < 3.0 * period_ns - 0.001) begin
      fail($sformatf("script releases rst_n after %0.3f ns low, under three clk cycles",
                     $realtime - core_reset_fall_time));
    end
  endtask

  task automatic ctl_reset(input bit asserted, input int offset_ps, input bit busy = 1'b0);
    bit outputs_high;
    if (asserted) begin
      @(posedge clk);
      #(offset_ps * 0.001);
      outputs_high = (|{s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}) === 1'b1;
      $display("cycle %0d: ctl_rst_n asserted %0d ps after a clk edge, ctl_clk %0s, ready aw %b w %b ar %b, valid b %b r %b",
               cycle, offset_ps, ctl_clk ? "high" : "low", s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
               s_axi_rvalid);
      if (outputs_high && !test_mode) begin
        ctl_falls_busy++;
      end
      if (busy && !outputs_high) begin
        fail("ctl_rst_n fell with every AXI ready and valid low, which the script meant to avoid");
      end
      ctl_rst_n = 1'b0;
      ctl_reset_asserted = 1'b1;
      ctl_reset_released = 1'b0;
      ctl_reset_low_cycle = ctl_cycle;
      ctl_reset_fall_time = $realtime;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
    end else begin
      release_edge();
      if ($realtime - ctl_reset_fall_time < 6.0 * period_ns - 0.001) begin
        fail($sformatf("script releases ctl_rst_n after %0.3f ns low, under three ctl_clk cycles",
                       $realtime - ctl_reset_fall_time));
      end
      ctl_rst_n = 1'b1;
      ctl_reset_asserted = 1'b0;
      ctl_reset_released = 1'b1;
      ctl_reset_high_cycle = ctl_cycle;
      $display("cycle %0d: ctl_rst_n released, ctl_clk %0s", cycle, ctl_clk ? "high" : "low");
    end
  endtask

  // Wait until just after clk edge edge_cycle, counted as cycle counts it
  task automatic after_edge(input int edge_cycle);
    while (cycle < edge_cycle) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Release rst_n at once, with the bookkeeping of core_reset
  task automatic core_release_now();
    check_core_reset_width();
    rst_n = 1'b1;
    core_reset_asserted = 1'b0;
    core_reset_released = 1'b1;
    core_reset_bypassed = test_mode;
    core_reset_high_cycle = cycle;
    $display("cycle %0d: rst_n released %0.3f ns after it fell, ctl_clk %0s", cycle,
             $realtime - core_reset_fall_time, ctl_clk ? "high" : "low");
  endtask

  // Shots
  task automatic load_expectations(input int desc_start, input int desc_count);
    int partition;
    int desc_line;
    shot_desc_start = desc_start;
    shot_desc_count = desc_count;
    for (int p = 0; p < 4; p++) begin
      expected_count[p] = 0;
      seen_count[p] = 0;
      entered_count[p] = 0;
      anchor_valid[p] = 1'b0;
      for (int line = 0; line < LINES; line++) begin
        line_count[p][line] = 0;
        line_seen[p][line] = 0;
      end
    end
    for (int d = shot_desc_start; d < shot_desc_start + shot_desc_count; d++) begin
      partition = int'(descs[d][105:104]);
      desc_line = int'(descs[d][103:101]);
      expected_index[partition][expected_count[partition]] = d;
      line_position[partition][desc_line][line_count[partition][desc_line]] = expected_count[partition];
      line_count[partition][desc_line]++;
      expected_count[partition]++;
    end
  endtask

  // Offer the raced write at its cycle relative to the trigger, then keep the expectations of its outcome
  task automatic run_race();
    logic [1:0] response;
    bit saved_pace;
    int offered;
    race_pending = 1'b0;
    while (!(cycle >= trigger_cycle + race_offset && ctl_clk)) begin
      @(negedge clk);
    end
    saved_pace = back_to_back;
    back_to_back = 1'b1;
    ctl_step_time = $realtime;
    offered = cycle - trigger_cycle;
    axi_write(race_address, race_data, 4'hF, response);
    back_to_back = saved_pace;
    last_response = response;
    $display("  write to %h offered %0d cycles after the trigger: %0s", race_address, offered,
             response === OKAY ? "OKAY" : response === SLVERR ? "SLVERR" : "no response");
    if (response === OKAY && !race_allowed[0]) begin
      fail($sformatf("write to %h offered %0d cycles after the trigger returned OKAY inside the shot", race_address,
                     offered));
    end else if (response === SLVERR && !race_allowed[1]) begin
      fail($sformatf("write to %h offered %0d cycles after the trigger returned SLVERR before the shot", race_address,
                     offered));
    end else if (response !== OKAY && response !== SLVERR) begin
      fail($sformatf("write to %h: response %b", race_address, response));
    end
    if (response === SLVERR) begin
      if (seen_count[0] + seen_count[1] + seen_count[2] + seen_count[3] != 0) begin
        fail("raced write answered after the shot's first descriptor");
      end
      load_expectations(race_alt_start, race_alt_count);
    end
  endtask

  task automatic start_shot(input logic [127:0] op);
    logic [7:0] flags;
    logic [63:0] record;
    logic [1:0] response;
    int partition;
    int desc_line;
    flags = op[119:112];
    if (shot_open) begin
      fail("script starts a shot while another is open");
    end
    shot_number++;
    shot_open = 1'b1;
    shot_abandoned = 1'b0;
    shot_prefix = flags[1];
    shot_by_axi = flags[0];
    shot_result_start = int'(op[63:48]);
    shot_result_count = int'(op[47:32]);
    shot_period_count = int'(op[31:16]);
    shot_period_cycles = int'(op[15:0]);
    load_expectations(int'(op[95:80]), int'(op[79:64]));
    for (int r = shot_result_start; r < shot_result_start + shot_result_count; r++) begin
      result_presented[r] = 1'b0;
      result_scheduled[r] = 1'b0;
    end
    first_anchor_valid = 1'b0;
    busy_risen = 1'b0;
    busy_fallen = 1'b0;
    window_armed = 1'b0;
    last_transfer_cycle = -1;
    tones_max = 0;
    $display("cycle %0d: shot %0d, %0d/%0d/%0d/%0d descriptors expected%0s, %0d results, started by %0s%0s", cycle,
             shot_number, expected_count[0], expected_count[1], expected_count[2], expected_count[3],
             shot_period_count > 0 ? " per period" : "", shot_result_count, shot_by_axi ? "SHOT_CTRL" : "trigger",
             shot_prefix ? ", cut short" : "");

    if (shot_by_axi) begin
      busy_rise_pending = 1'b1;
      write_expect(REG_SHOT_CTRL, 32'h1, 4'hF, OKAY);
    end else begin
      if (flags[3]) begin
        // Release rst_n and trigger in the first cycle that the core can see it
        release_edge();
        check_core_reset_width();
        rst_n = 1'b1;
        core_reset_asserted = 1'b0;
        core_reset_released = 1'b1;
        core_reset_bypassed = 1'b0;
        core_reset_high_cycle = cycle;
        trigger_cycle = cycle + 2;
        $display("cycle %0d: rst_n released, ctl_clk %0s, trigger in cycle %0d", cycle, ctl_clk ? "high" : "low",
                 trigger_cycle);
      end else begin
        @(negedge clk);
        // Leave room for a raced access or a poll offered before the trigger
        trigger_cycle = cycle + (race_pending ? 40 : op[111:96] != 0 ? int'(op[111:96]) : 4);
      end
      trigger_high_from = trigger_cycle;
      trigger_high_until = trigger_cycle + 4;
      busy_rise_cycle = trigger_cycle + 2;
      busy_rise_pending = 1'b1;
      for (int r = shot_result_start; r < shot_result_start + shot_result_count; r++) begin
        record = results[r];
        if (!record[63]) begin
          schedule_result(r, trigger_cycle + int'($signed(record[47:32])));
        end
      end
      if (race_pending) begin
        run_race();
      end
    end
    if (race_pending) begin
      fail("a raced access needs a shot started by shot_trig_i");
      race_pending = 1'b0;
    end
  endtask

  task automatic wait_shot();
    int waited;
    int quiet;
    waited = 0;
    if (!shot_open) begin
      fail("script waits for a shot that is not open");
      return;
    end
    while (1) begin
      @(negedge clk);
      waited++;
      if (busy_fallen && (shot_prefix || (descriptors_all_seen() && results_all_presented()))) begin
        break;
      end
      if (waited > SHOT_TIMEOUT) begin
        fail($sformatf("shot %0d did not end: busy %b, descriptors %0d/%0d %0d/%0d %0d/%0d %0d/%0d", shot_number,
                       shot_busy_o, seen_count[0], expected_count[0], seen_count[1], expected_count[1],
                       seen_count[2], expected_count[2], seen_count[3], expected_count[3]));
        shot_open = 1'b0;
        return;
      end
    end
    quiet = 0;
    while (quiet < 24) begin
      @(negedge clk);
      quiet++;
    end
    if (!shot_prefix && shot_period_count == 0 && last_transfer_cycle > busy_fall_cycle + 2) begin
      fail($sformatf("descriptor on gen_* in cycle %0d, after shot_busy_o fell in cycle %0d", last_transfer_cycle,
                     busy_fall_cycle));
    end
    shot_open = 1'b0;
    busy_rise_pending = 1'b0;
    hold_count = 0;
    $display("cycle %0d: shot %0d done, busy for %0d cycles, descriptors %0d %0d %0d %0d, lane shifts %0d", cycle,
             shot_number, busy_fall_cycle - busy_rise_cycle, seen_count[0], seen_count[1], seen_count[2],
             seen_count[3], lane_shifts);
    if (window_armed) begin
      report_window();
    end
  endtask

  task automatic report_window();
    real rate;
    if (!first_anchor_valid || busy_fall_cycle < first_anchor + window_start + window_length) begin
      fail("throughput window not covered by the shot");
      return;
    end
    rate = real'(window_transfers) * 1000.0 / (real'(window_length) * period_ns);
    $display("  window of %0d cycles from cycle %0d: %0d gates, %0d concurrent tones at most", window_length,
             first_anchor + window_start, window_transfers, tones_max);
    $display("FIGURE mgates_per_s %0.2f", rate);
    if (window_transfers != 4 * window_length) begin
      fail($sformatf("%0d gates in %0d cycles, four per cycle expected", window_transfers, window_length));
    end
    if (tones_max < window_tones_required) begin
      fail($sformatf("%0d concurrent tones, %0d expected", tones_max, window_tones_required));
    end
    window_armed = 1'b0;
  endtask

  // Register polled back to back, whose bits under the mask may change once
  // Flag bits 0 and 1 are the first and last value, bits 2 and 3 check them, and bit 4 checks both against an edge
  // after the last trigger: a read answered before it shows the first value, and a read offered from it the last.
  task automatic poll_register(input logic [127:0] op);
    logic [7:0] flags;
    logic [17:0] address;
    logic [31:0] mask;
    int reads;
    int edge_cycle;
    logic [31:0] data;
    logic [1:0] response;
    bit value;
    bit previous;
    int changes;
    int change_read;
    int offered;
    int answered;
    int change_cycle;
    bit saved_pace;
    flags = op[119:112];
    address = op[81:64];
    mask = op[63:32];
    reads = int'(op[15:0]);
    edge_cycle = trigger_cycle + int'($signed(op[31:16]));
    changes = 0;
    change_read = -1;
    change_cycle = -1;
    previous = 1'b0;

    // Offer each read in the cycle after the last response
    saved_pace = back_to_back;
    back_to_back = 1'b1;
    ctl_step();
    for (int i = 0; i < reads; i++) begin
      offered = cycle;
      axi_read(address, data, response);
      answered = read_answer_cycle;
      if (response !== OKAY) begin
        fail($sformatf("poll of %h, read %0d: response %0d", address, i, response));
        break;
      end
      value = (data & mask) != 0;

      // Check the value against the trigger-relative edge
      if (flags[4] && answered < edge_cycle && value != flags[0]) begin
        fail($sformatf("poll of %h, read %0d answered in cycle %0d, before cycle %0d: %h, expected bits %h %0s",
                       address, i, answered, edge_cycle, data, mask, flags[0] ? "set" : "clear"));
      end
      if (flags[4] && offered >= edge_cycle && value != flags[1]) begin
        fail($sformatf("poll of %h, read %0d offered in cycle %0d, from cycle %0d: %h, expected bits %h %0s",
                       address, i, offered, edge_cycle, data, mask, flags[1] ? "set" : "clear"));
      end

      // Check the first read and count the changes after it
      if (i == 0) begin
        if (flags[2] && value != flags[0]) begin
          fail($sformatf("poll of %h: first read %h, expected bits %h %0s", address, data, mask,
                         flags[0] ? "set" : "clear"));
        end
      end else if (value != previous) begin
        changes++;
        if (changes == 1) begin
          change_read = i;
          change_cycle = answered;
        end else if (changes == 2) begin
          fail($sformatf("poll of %h: bits %h changed again at read %0d, answered in cycle %0d, after read %0d",
                         address, mask, i, answered, change_read));
        end
      end
      previous = value;
    end
    back_to_back = saved_pace;
    if (flags[3] && previous != flags[1]) begin
      fail($sformatf("poll of %h: last read has bits %h %0s, expected %0s", address, mask,
                     previous ? "set" : "clear", flags[1] ? "set" : "clear"));
    end
    if (changes == 0) begin
      $display("cycle %0d: %0d reads of %h, bits %h %0s throughout", cycle, reads, address, mask,
               previous ? "set" : "clear");
    end else begin
      $display("cycle %0d: %0d reads of %h, bits %h %0s from read %0d, answered in cycle %0d (trigger in cycle %0d)",
               cycle, reads, address, mask, previous ? "set" : "clear", change_read, change_cycle, trigger_cycle);
    end
  endtask

  // Directed reset cases
  // Release both resets as a case begins, and wait for STATUS to read 0
  task automatic directed_start();
    ctl_reset(1'b0, 0);
    repeat (6) @(negedge clk);
    core_reset(1'b0, 0, 0);
    wait_status_clear();
  endtask

  task automatic wait_status_clear();
    logic [31:0] data;
    logic [1:0] response;
    int taken;
    int reads;
    reads = 0;
    do begin
      axi_read_timed(REG_STATUS, data, response, taken);
      reads++;
      if (response !== OKAY) begin
        fail($sformatf("STATUS read: response %0d, expected OKAY", response));
      end
    end while (data[0] !== 1'b0 && reads < 16);
    if (data[0] !== 1'b0) begin
      fail($sformatf("STATUS bit 0 still 1 after %0d reads, %0d cycles after rst_n rose", reads,
                     cycle - core_reset_high_cycle));
    end
  endtask

  // A core-domain write refused after a short core reset must have no effect
  // rst_n is pulsed for 3 to 6 clk cycles from just after a clk edge at which ctl_clk rises (phase 0) or falls
  // (phase 1), and a PROGRAM high-half write is taken at one of the first five ctl_clk edges after rst_n rises.
  task automatic case_reset_write();
    logic [17:0] low_address;
    logic [17:0] high_address;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] response;
    logic [1:0] low_response;
    logic [1:0] high_response;
    int lead;
    int base;
    int first_edge;
    int planned;
    int taken;
    int read_taken;
    low_address = PARTITION_BASE + 18'h00028;
    high_address = low_address + 18'h4;
    directed_start();
    back_to_back = 1'b1;

    // Measure how long the slave takes to accept an idle write
    planned = cycle + 4;
    axi_write_at(low_address, 32'h1111_1111, planned, 0, response, taken);
    lead = (taken - planned) / 2;
    $display("cycle %0d: the slave takes an idle write %0d ctl_clk edges after it is offered", cycle, lead + 1);
    if (response !== OKAY) begin
      fail($sformatf("write to %h: response %0d, expected OKAY", low_address, response));
    end

    $display("cycle %0d: PROGRAM word 5 of partition 0 written just after short rst_n pulses, rst_n falling as ctl_clk %0s",
             cycle, phase == 0 ? "rises" : "falls");
    for (int length = 3; length <= 6; length++) begin
      for (int step = 0; step < 5; step++) begin
        // Load the word, low half first
        write_expect(low_address, 32'h1111_1111, 4'hF, OKAY);
        write_expect(high_address, 32'h2222_2222, 4'hF, OKAY);

        // Pulse rst_n for length cycles from just after edge base, and write the high half at the chosen ctl_clk
        // edge after the release
        core_reset(1'b1, 1000, phase == 0 ? 1 : 2);
        base = cycle;
        first_edge = base + length + 1 + (length + 1 + phase) % 2;
        planned = first_edge + 2 * step;
        fork
          begin
            after_edge(base + length);
            core_release_now();
          end
          axi_write_at(high_address, 32'h3333_3333, planned, lead, response, taken);
        join
        if (taken != planned) begin
          fail($sformatf("write to %h planned for the ctl_clk edge in cycle %0d was taken in cycle %0d", high_address,
                         planned, taken));
        end

        // Read the word back once STATUS reads 0
        wait_status_clear();
        axi_read_timed(low_address, low, low_response, read_taken);
        axi_read_timed(high_address, high, high_response, read_taken);
        $display("cycle %0d: rst_n low %0d cycles, write of 33333333 taken in cycle %0d, at ctl_clk edge %0d after the release: %0s, word 5 reads %h_%h",
                 cycle, length, taken, step + 1,
                 response === OKAY ? "OKAY" : response === SLVERR ? "SLVERR" : "no response", high, low);
        if (low_response !== OKAY || high_response !== OKAY) begin
          fail($sformatf("reads of PROGRAM word 5 started after STATUS read 0: responses %0d and %0d, expected OKAY",
                         low_response, high_response));
        end else if (response === SLVERR && {high, low} !== 64'h2222_2222_1111_1111) begin
          fail($sformatf("write refused with SLVERR took effect: word 5 reads %h_%h, expected 22222222_11111111 (rst_n low %0d cycles, write taken in cycle %0d)",
                         high, low, length, taken));
        end else if (response === OKAY && {high, low} !== 64'h3333_3333_0000_0000) begin
          // The core reset clears the holding register, so the low half is written as 0
          fail($sformatf("write answered OKAY: word 5 reads %h_%h, expected 33333333_00000000 (rst_n low %0d cycles, write taken in cycle %0d)",
                         high, low, length, taken));
        end else if (response !== OKAY && response !== SLVERR) begin
          fail($sformatf("write to %h: response %b", high_address, response));
        end
      end
    end
    back_to_back = 1'b0;
  endtask

  // STATUS must read 1 while the core is in reset, also right after a control reset
  // Both resets fall together. ctl_rst_n rises 8 cycles later and rst_n 5, 20 or 40 cycles after it, while STATUS
  // is polled from the first access that the slave takes.
  task automatic case_reset_status();
    int delays [3];
    logic [31:0] data;
    logic [1:0] response;
    logic [23:0] length;
    int taken;
    int first_read;
    int rise_ctl;
    int reads;
    int ones_until;
    int zero_from;
    bit done;
    delays = '{5, 20, 40};
    directed_start();
    back_to_back = 1'b1;
    length = 24'h00ABCD;
    write_expect(REG_SHOT_LENGTH, 32'(length), 4'hF, OKAY);
    foreach (delays[trial]) begin
      $display("cycle %0d: both resets asserted together, ctl_rst_n released after 8 cycles and rst_n %0d cycles later",
               cycle, delays[trial]);
      fork
        ctl_reset(1'b1, 1000);
        core_reset(1'b1, 1000, 0);
      join
      repeat (8) @(negedge clk);
      ctl_reset(1'b0, 0);
      rise_ctl = -1;
      first_read = -1;
      ones_until = -1;
      zero_from = -1;
      reads = 0;
      done = 1'b0;
      fork
        begin
          repeat (delays[trial]) @(negedge clk);
          core_reset(1'b0, 0, 0);
          rise_ctl = ctl_cycle;
        end
        begin
          // Poll from the first ctl_clk edge at which the slave takes accesses
          while (!done && reads < 40) begin
            axi_read_timed(REG_STATUS, data, response, taken);
            reads++;
            if (first_read < 0) begin
              first_read = taken;
              $display("cycle %0d: first access after ctl_rst_n, a STATUS read, taken at ctl_clk edge %0d", cycle,
                       taken);
            end
            if (response !== OKAY) begin
              fail($sformatf("STATUS read taken at ctl_clk edge %0d: response %0d, expected OKAY", taken, response));
            end else if (data[0] === 1'b1) begin
              ones_until = taken;
              if (rise_ctl >= 0 && taken >= rise_ctl + 6) begin
                fail($sformatf("STATUS bit 0 read 1 at ctl_clk edge %0d, but it must fall at edge %0d or %0d, the fourth or fifth after rst_n rose",
                               taken, rise_ctl + 4, rise_ctl + 5));
              end
            end else begin
              if (zero_from < 0) begin
                zero_from = taken;
              end
              if (rise_ctl < 0 || taken <= rise_ctl) begin
                fail($sformatf("STATUS bit 0 read 0 at ctl_clk edge %0d, but it must read 1 while rst_n is low", taken));
              end else if (taken < rise_ctl + 4) begin
                fail($sformatf("STATUS bit 0 read 0 at ctl_clk edge %0d, but it must read 1 until edge %0d, the fourth after rst_n rose",
                               taken, rise_ctl + 4));
              end

              // An access started after STATUS reads 0 completes normally, and finds SHOT_LENGTH cleared
              axi_read_timed(REG_SHOT_LENGTH, data, response, taken);
              if (response !== OKAY) begin
                fail($sformatf("SHOT_LENGTH read taken at ctl_clk edge %0d returned %0s, but an access started after STATUS reads 0 must complete normally",
                               taken, response === SLVERR ? "SLVERR" : "no response"));
              end else if (data !== 32'h0) begin
                fail($sformatf("SHOT_LENGTH read after the core reset: %h, expected its reset value 0", data));
              end
              done = rise_ctl >= 0;
            end
          end
          if (!done) begin
            fail($sformatf("STATUS bit 0 did not fall within %0d reads after ctl_rst_n", reads));
          end
        end
      join
      $display("cycle %0d: %0d STATUS reads from ctl_clk edge %0d, %0s, %0s, rst_n released before edge %0d", cycle, reads,
               first_read, ones_until < 0 ? "none read 1" : $sformatf("last 1 at edge %0d", ones_until),
               zero_from < 0 ? "none read 0" : $sformatf("first 0 at edge %0d", zero_from), rise_ctl + 1);
      if (zero_from >= 0 && ones_until > zero_from) begin
        fail($sformatf("STATUS bit 0 read 0 at ctl_clk edge %0d and 1 again at edge %0d, but it falls once after rst_n rises",
                       zero_from, ones_until));
      end

      // Write SHOT_LENGTH and read it back
      length = length + 24'h000111;
      write_expect(REG_SHOT_LENGTH, 32'(length), 4'hF, OKAY);
      read_expect(REG_SHOT_LENGTH, 32'(length), 32'h00FF_FFFF, OKAY);
      $display("cycle %0d: SHOT_LENGTH written and read back as %h", cycle, length);
    end

    // A control reset alone, with the core running, leaves the first access to complete normally
    $display("cycle %0d: ctl_rst_n alone, with the core out of reset", cycle);
    ctl_reset(1'b1, 1000);
    repeat (8) @(negedge clk);
    ctl_reset(1'b0, 0);
    axi_read_timed(REG_SHOT_LENGTH, data, response, taken);
    $display("cycle %0d: first access after ctl_rst_n, a SHOT_LENGTH read, taken at ctl_clk edge %0d: %0s, %h", cycle,
             taken, response === OKAY ? "OKAY" : "SLVERR", data);
    if (response !== OKAY || data[23:0] !== length) begin
      fail($sformatf("first access after ctl_rst_n alone must complete normally: response %0d, SHOT_LENGTH %h, expected OKAY and %h",
                     response, data, length));
    end
    read_expect(REG_STATUS, 32'h0, 32'h1, OKAY);
    back_to_back = 1'b0;
  endtask

  // Script
  task automatic run_script();
    int pc;
    logic [127:0] op;
    logic [7:0] code;
    logic [7:0] flags;
    logic [31:0] data;
    logic [1:0] response;
    logic [17:0] address;
    int partition;
    int first;
    int count;
    int waited;
    int busy_cycles;
    pc = 0;
    while (1) begin
      if (pc >= MAX_SCRIPT) begin
        fail("script runs past its table");
        return;
      end
      op = script[pc];
      code = op[127:120];
      flags = op[119:112];
      pc++;
      case (code)
        OP_WRITE: begin
          write_expect(op[81:64], op[63:32], flags[3:0], flags[5:4]);
        end
        OP_READ: begin
          read_expect(op[81:64], op[63:32], op[31:0], flags[5:4]);
        end
        OP_LOAD: begin
          partition = int'(flags[1:0]);
          first = int'(op[31:0]);
          count = int'(op[63:32]);
          $display("cycle %0d: load %0d %0s words into partition %0d from %0d", cycle, count,
                   flags[4] ? "frame" : "program", partition, first);
          for (int i = 0; i < count; i++) begin
            address = PARTITION_BASE + 18'(32'h8000 * partition) + (flags[4] ? OFFSET_FRAME : 18'h0) +
                      18'(8 * (first + i));
            write_expect(address, words[int'(op[95:64]) + i][31:0], 4'hF, OKAY);
            write_expect(address + 18'h4, words[int'(op[95:64]) + i][63:32], 4'hF, OKAY);
          end
        end
        OP_SHOT: begin
          start_shot(op);
        end
        OP_WAIT_SHOT: begin
          wait_shot();
        end
        OP_READY: begin
          ready_mode = int'(flags);
          ready_lines = op[71:64];
          lfsr = op[63:32] ^ seed ^ 32'h5EED_1234;
          if (lfsr == 0) begin
            lfsr = 32'h1;
          end
          for (int line = 0; line < LINES; line++) begin
            ready_left[line] = 0;
            ready_state[line] = 1'b0;
          end
          $display("cycle %0d: generator ready %0s on lines %b", cycle, ready_mode == 1 ? "stalls of 1 to 8 cycles" :
                   ready_mode == 2 ? "only while the port holds a descriptor" :
                   ready_mode == 3 ? "never" : "always",
                   ready_mode == 0 ? 8'hFF : ready_lines);
        end
        OP_IDLE: begin
          repeat (int'(op[95:64])) @(negedge clk);
        end
        OP_MEASURE: begin
          window_armed = 1'b1;
          window_start = int'(op[95:64]);
          window_length = int'(op[63:32]);
          window_tones_required = int'(op[111:96]);
          window_transfers = 0;
          tones_max = 0;
        end
        OP_RST_CORE: begin
          core_reset(flags[0], int'(op[95:64]), int'(flags[2:1]), flags[3], flags[4]);
        end
        OP_RST_CTL: begin
          ctl_reset(flags[0], int'(op[95:64]), flags[4]);
        end
        OP_WRITE_HOLD: begin
          axi_address_write(op[81:64], op[63:32], 4'hF);
        end
        OP_READ_HOLD: begin
          axi_address_read(op[81:64]);
        end
        OP_WAIT_RESPONSE: begin
          waited = 0;
          do begin
            ctl_step();
                  waited++;
          end while (!((write_outstanding && s_axi_bvalid) || (read_outstanding && s_axi_rvalid)) &&
                     waited < AXI_TIMEOUT);
          if (waited >= AXI_TIMEOUT) begin
            fail("AXI response never came");
          end
        end
        OP_TAKE: begin
          if (write_outstanding) begin
            axi_take_write(response);
          end else begin
            axi_take_read(data, response);
          end
          last_response = response;
          if (flags[7]) begin
            if (response !== OKAY && response !== SLVERR) begin
              fail($sformatf("AXI response %b", response));
            end
            $display("  response to the access in flight: %0s", response == OKAY ? "OKAY" : "SLVERR");
          end else if (response !== flags[5:4]) begin
            fail($sformatf("AXI response %0d, expected %0d", response, flags[5:4]));
          end
        end
        OP_READ_IF: begin
          axi_read(op[81:64], data, response);
          if (response !== OKAY) begin
            fail($sformatf("AXI read of %h: response %0d", op[81:64], response));
          end else if (flags[7] || (flags[6] && last_response == SLVERR)) begin
            // A write in flight when rst_n fell can reach memory before the reset acts and still end with SLVERR
            if (data !== op[63:32] && data !== op[31:0]) begin
              fail($sformatf("AXI read of %h: %h, expected %h or %h", op[81:64], data, op[63:32], op[31:0]));
            end
          end else if (data !== (last_response == OKAY ? op[63:32] : op[31:0])) begin
            fail($sformatf("AXI read of %h: %h after a response of %0d", op[81:64], data, last_response));
          end
        end
        OP_TRIGGER_PULSE: begin
          @(negedge clk);
          trigger_high_from = cycle + 1;
          trigger_high_until = cycle + 1 + int'(op[95:64]);
          repeat (int'(op[95:64]) + 2) @(negedge clk);
        end
        OP_CHECK_GATES_SEEN: begin
          for (int p = 0; p < 4; p++) begin
            read_expect(PARTITION_BASE + 18'(32'h8000 * p) + OFFSET_GATES, 32'(seen_count[p]), 32'hFFFF_FFFF, OKAY);
          end
          $display("  GATES equal the descriptors seen: %0d %0d %0d %0d", seen_count[0], seen_count[1],
                   seen_count[2], seen_count[3]);
        end
        OP_CHECK_SHOT_CYCLES: begin
          axi_read(REG_SHOT_CYCLES, data, response);
          busy_cycles = busy_fall_cycle - busy_rise_cycle;
          if (response !== OKAY) begin
            fail("SHOT_CYCLES read refused");
          end else if (flags[0]) begin
            if (int'(data) < int'(op[95:64]) || int'(data) > busy_cycles + 2) begin
              fail($sformatf("SHOT_CYCLES %0d, length %0d, busy for %0d cycles", data, op[95:64], busy_cycles));
            end
          end else if (int'(data) < busy_cycles - 2 || int'(data) > busy_cycles + 2) begin
            fail($sformatf("SHOT_CYCLES %0d, busy for %0d cycles", data, busy_cycles));
          end
        end
        OP_PRESENT: begin
          @(negedge clk);
          begin
            int slot;
            slot = -1;
            for (int i = 0; i < MAX_PENDING; i++) begin
              if (!pending_valid[i] && slot < 0) begin
                slot = i;
              end
            end
            pending_valid[slot] = 1'b1;
            pending_cycle[slot] = cycle + 1;
            pending_lane[slot] = int'(flags[1:0]);
            pending_qubit[slot] = int'(op[71:64]);
            pending_value[slot] = op[32];
            pending_result[slot] = -1;
          end
        end
        OP_NOTE: begin
          $display("cycle %0d: %s", cycle, notes[int'(op[95:64])]);
        end
        OP_PRESENT_CYCLE: begin
          @(negedge clk);
          forced_cycle = cycle;
          forced_valid = flags[3:0];
          forced_qubit = op[95:64];
          forced_value = op[35:32];
        end
        OP_AXI_PAIR: begin
          axi_pair(flags[1:0], op[81:64], op[63:32], op[17:0], words[int'(op[111:96])][31:0],
                   words[int'(op[111:96])][63:32], words[int'(op[111:96]) + 1][31:0], flags[5:4], flags[7:6]);
        end
        OP_AXI_PACE: begin
          back_to_back = flags[0];
          $display("cycle %0d: AXI accesses %0s", cycle, back_to_back ? "back to back" : "one cycle apart");
        end
        OP_TEST_MODE: begin
          @(negedge clk);
          test_mode = flags[0];
          $display("cycle %0d: test_mode %0d", cycle, test_mode);
        end
        OP_UNTIL: begin
          if (cycle > trigger_cycle + int'(op[95:64])) begin
            fail($sformatf("script is %0d cycles late for cycle %0d after the trigger", cycle - trigger_cycle -
                           int'(op[95:64]), op[95:64]));
          end
          while (cycle < trigger_cycle + int'(op[95:64])) begin
            @(negedge clk);
          end
        end
        OP_BY: begin
          if (cycle > trigger_cycle + int'(op[95:64])) begin
            fail($sformatf("script reached cycle %0d after the trigger, past its deadline of cycle %0d",
                           cycle - trigger_cycle, op[95:64]));
          end
        end
        OP_HOLD: begin
          if (hold_count >= MAX_HOLDS) begin
            fail("too many generator holds");
          end else begin
            hold_line[hold_count] = int'(flags[2:0]);
            hold_partition[hold_count] = int'(op[95:64]);
            hold_number[hold_count] = int'(op[63:32]);
            hold_cycles[hold_count] = int'(op[31:0]);
            hold_started[hold_count] = 1'b0;
            hold_count++;
          end
        end
        OP_RACE: begin
          race_pending = 1'b1;
          race_offset = int'($signed(flags));
          race_allowed = op[97:96];
          race_address = op[81:64];
          race_data = op[63:32];
          race_alt_start = int'(op[31:16]);
          race_alt_count = int'(op[15:0]);
        end
        OP_POLL: begin
          poll_register(op);
        end
        OP_END: begin
          return;
        end
        default: begin
          fail($sformatf("unknown script operation %h at %0d", code, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // Case files
  task automatic read_notes(input string path);
    int handle;
    int count;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while (!$feof(handle) && count < MAX_NOTES) begin
      text = "";
      void'($fgets(text, handle));
      if (text.len() > 0 && text.getc(text.len() - 1) == "\n") begin
        text = text.substr(0, text.len() - 2);
      end
      if (text.len() > 1 && text.substr(0, 1) == "//") begin
        continue;
      end
      notes[count] = text;
      count++;
    end
    $fclose(handle);
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Run state, kept from one case to the next
  task automatic init_run();
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    ctl_cycle = 0;
    core_reset_released = 1'b0;
    core_reset_bypassed = 1'b0;
    core_reset_high_cycle = 0;
    ctl_reset_released = 1'b0;
    ctl_reset_high_cycle = 0;
    ff_max = 0;
    ff_seen = 1'b0;
    last_gen_desc = '0;
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_bresp = 2'b00;
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    last_rdata = '0;
    last_rresp = 2'b00;
    axi_accesses = 0;
    checks_from_cycle = 3;
    core_reset_low_cycle = 0;
    core_reset_asserted = 1'b1;
    core_reset_assert_bypassed = 1'b0;
    core_reset_effect_done = 1'b1;
    core_reset_fall_time = 1.0;
    ctl_reset_asserted = 1'b1;
    ctl_reset_low_cycle = 0;
    ctl_reset_fall_time = 1.0;
    clk_rise_time = -1.0;
    ctl_rise_time = -1.0;
    reset_edge_misses = 0;
    reset_edge_unreported = 0;
    core_watch = 1'b0;
    ctl_watch = 1'b0;
    core_high_edges = 0;
    ctl_high_edges = 0;
    core_pin_fall_time = 0;
    ctl_pin_fall_time = 0;
    core_falls_busy = 0;
    ctl_falls_busy = 0;
    writes_addressed = 0;
    writes_with_data = 0;
    reads_addressed = 0;
    ready_state = 8'hFF;
    last_rdo_valid = '0;
    last_gen_valid = '0;
    last_gen_ready = '0;
  endtask

  // Case state, cleared before each case
  task automatic init_case();
    forced_cycle = -1;
    forced_valid = '0;
    forced_qubit = '0;
    forced_value = '0;
    lane_noise = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    back_to_back = 1'b0;
    ctl_step_time = 0;
    shot_open = 1'b0;
    shot_abandoned = 1'b0;
    shot_prefix = 1'b0;
    shot_by_axi = 1'b0;
    shot_desc_start = 0;
    shot_desc_count = 0;
    shot_result_start = 0;
    shot_result_count = 0;
    shot_period_count = 0;
    shot_period_cycles = 0;
    trigger_cycle = 0;
    busy_rise_pending = 1'b0;
    busy_rise_cycle = 0;
    busy_risen = 1'b0;
    busy_fallen = 1'b0;
    busy_fall_cycle = 0;
    shot_start_offset = 0;
    last_transfer_cycle = -1;
    first_anchor = 0;
    first_anchor_valid = 1'b0;
    for (int p = 0; p < 4; p++) begin
      expected_count[p] = 0;
      seen_count[p] = 0;
      entered_count[p] = 0;
      anchor[p] = 0;
      anchor_valid[p] = 1'b0;
      for (int line = 0; line < LINES; line++) begin
        line_count[p][line] = 0;
        line_seen[p][line] = 0;
      end
    end
    for (int r = 0; r < MAX_RESULTS; r++) begin
      result_presented[r] = 1'b0;
      result_present_cycle[r] = 0;
      result_scheduled[r] = 1'b0;
      result_due_cycle[r] = 0;
    end
    window_armed = 1'b0;
    window_start = 0;
    window_length = 0;
    window_tones_required = 0;
    window_transfers = 0;
    tones_active = 0;
    tones_max = 0;
    ready_lines = 8'h00;
    lfsr = 32'h1;
    for (int line = 0; line < LINES; line++) begin
      ready_left[line] = 0;
    end
    last_response = 2'b00;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    hold_count = 0;
    race_pending = 1'b0;
    shot_start_offset_known = 1'b0;
    shot_number = 0;
    ready_mode = 0;
    trigger_high_from = -1;
    trigger_high_until = -1;
    lane_shifts = 0;
    for (int i = 0; i < MAX_PENDING; i++) begin
      pending_valid[i] = 1'b0;
    end
    clear_slots();
  endtask

  // Split a comma-separated plusarg value
  function automatic void split_list(input string text, ref string parts[$]);
    int from;
    parts.delete();
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        parts.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // Load a case's tables and play its script
  task automatic run_case(input string name);
    string cases;
    string prefix;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/";
    end
    prefix = {cases, name};
    $display("fsc_top_tb: test %s, seed %0d, phase %0d, clk period %0.3f ns", name, seed, phase, period_ns);

    // Play the cases written in the bench, which have no case files
    if (name == "resetwrite" || name == "resetstatus") begin
      init_case();
      if (name == "resetwrite") begin
        case_reset_write();
      end else begin
        case_reset_status();
      end
      return;
    end
    if (!file_exists({prefix, "_script.hex"})) begin
      $display("BENCH FAIL: no case files for test %s", name);
      $finish;
    end
    init_case();
    $readmemh({prefix, "_script.hex"}, script);
    $readmemh({prefix, "_words.hex"}, words);
    $readmemh({prefix, "_descs.hex"}, descs);
    $readmemh({prefix, "_results.hex"}, results);
    read_notes({prefix, "_notes.txt"});
    run_script();
  endtask

  // Main sequence
  // A run can play several cases, +test=resets,domains, each from both resets and with its own +phase entry
  initial begin
    string test_list;
    string phase_list;
    string case_names [$];
    string case_phases [$];
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("phase=%s", phase_list)) begin
      phase_list = "0";
    end
    split_list(test_list, case_names);
    split_list(phase_list, case_phases);
    if (case_phases.size() != 1 && case_phases.size() != case_names.size()) begin
      $display("BENCH FAIL: +phase=%s gives neither one phase nor one for each of the %0d cases", phase_list,
               case_names.size());
      $finish;
    end
    init_run();

    // Release both resets for eight clk cycles, then assert them
    // A gate-level run starts the synchronizers' stages at random values, so the partitions'
    // reset can already be low at time zero. A clock-gated register then sees neither a clock
    // nor a reset edge and keeps its power-up value. The release drives each synchronizer's
    // output high first, so that the assertion reaches every reset pin as an edge. No output is
    // checked before the reset has acted.
    checks_from_cycle = 32'h7fff_ffff;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_reset_low_cycle = cycle;
    core_reset_fall_time = $realtime;
    ctl_reset_low_cycle = ctl_cycle;
    ctl_reset_fall_time = $realtime;
    checks_from_cycle = cycle + 3;
    repeat (8) @(negedge clk);

    for (int index = 0; index < case_names.size(); index++) begin
      phase = case_phases[case_phases.size() == 1 ? 0 : index].atoi();
      if (index > 0) begin
        $display("cycle %0d: case %s done with %0d errors so far, both resets asserted for the next", cycle,
                 case_names[index - 1], errors);
        ctl_reset(1'b1, 1000);
        core_reset(1'b1, 1000, 0);
        repeat (10) @(negedge clk);
      end
      run_case(case_names[index]);
    end

    repeat (8) @(negedge clk);
    if (reset_edge_unreported > 0) begin
      errors += reset_edge_unreported;
      $display("BENCH FAIL: %0d more output changes away from a rising clock edge after a reset fell",
               reset_edge_unreported);
    end
    $display("reset falls with outputs of their domain high: rst_n %0d, ctl_rst_n %0d", core_falls_busy,
             ctl_falls_busy);
    if (ff_seen) begin
      $display("FIGURE ff_latency_cycles %0d", ff_max);
    end
    $display("%0d AXI accesses, %0d cycles, %0d errors", axi_accesses, cycle, errors);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog in simulated time
  initial begin
    #(RUN_TIMEOUT * 10.0);
    if (!finished) begin
      $display("BENCH FAIL: watchdog at %0t", $time);
      $finish;
    end
  end

endmodule
