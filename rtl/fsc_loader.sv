// Core-side register and memory loader

module fsc_loader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             request,
  input  logic             request_write,
  input  logic [17:2]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      response_rdata,
  output logic             response_error,
  output logic             core_in_reset,
  output logic             shot_start_write,
  output logic             shot_stop_write,
  output logic             length_write,
  output logic [23:0]      length_wdata,
  input  logic             shot_busy,
  input  logic [3:0]       partition_halted,
  input  logic             run_start,
  input  logic [23:0]      shot_length,
  input  logic [31:0]      shot_cycles,
  input  logic [31:0]      shot_count,
  output logic [3:0]       result_word,
  input  logic [31:0]      result_data,
  output logic [3:0]       ld_valid,
  output logic             ld_write,
  output logic [1:0]       ld_space,
  output logic [9:0]       ld_addr,
  output logic [63:0]      ld_wdata,
  input  logic [3:0]       ld_done,
  input  logic [3:0]       ld_error,
  input  logic [3:0][63:0] ld_rdata
);

  localparam logic [1:0] SpaceProgram = 2'd0;
  localparam logic [1:0] SpaceFrame   = 2'd1;
  localparam logic [1:0] SpaceLine    = 2'd2;
  localparam logic [1:0] SpaceStatus  = 2'd3;

  typedef enum logic [2:0] {
    Release,
    Idle,
    Execute,
    Reply,
    Load
  } state_t;

  typedef enum logic [2:0] {
    TargetControl,
    TargetLength,
    TargetCycles,
    TargetCount,
    TargetResult,
    TargetHold,
    TargetLoad,
    TargetRefuse
  } target_t;

  state_t      state;
  target_t     target;
  target_t     decoded_target;
  logic [1:0]  decoded_space;
  logic [9:0]  decoded_addr;
  logic        decoded_high;
  logic        read_only;
  logic [1:0]  partition;
  logic        read_high;
  logic        abandoned;
  logic        settled_first;
  logic        settled_second;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  logic [63:0] selected_rdata;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_error;
  logic        hold_write;
  logic        start_seen;
  logic        hold_refused;
  logic [31:0] holding;
  logic        decode_clk;
  logic        hold_clk;
  logic        read_clk;
  logic        response_clk;

  // Keep the in-reset flag up for two cycles after release so that a ctl_clk edge sees it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_first  <= 1'b0;
      settled_second <= 1'b0;
    end else begin
      settled_first  <= 1'b1;
      settled_second <= settled_first;
    end
  end

  assign core_in_reset = !settled_second;

  // Decode the core address map
  always_comb begin
    decoded_target = TargetRefuse;
    decoded_space  = SpaceProgram;
    decoded_addr   = '0;
    decoded_high   = request_addr[2];
    read_only      = 1'b0;
    if (request_addr[17]) begin
      if (request_addr[14:13] == 2'b00) begin
        decoded_target = TargetLoad;
        decoded_space  = SpaceProgram;
        decoded_addr   = request_addr[12:3];
      end else if (request_addr[14:11] == 4'b0100) begin
        decoded_target = TargetLoad;
        decoded_space  = SpaceFrame;
        decoded_addr   = {2'b00, request_addr[10:3]};
      end else if (request_addr[14:8] == 7'h28) begin
        decoded_target = TargetLoad;
        decoded_space  = SpaceLine;
        decoded_addr   = {4'd0, request_addr[7:2]};
        decoded_high   = 1'b0;
      end else if (request_addr[14:3] == 12'h520) begin
        decoded_target = TargetLoad;
        decoded_space  = SpaceStatus;
        decoded_addr   = {9'd0, request_addr[2]};
        decoded_high   = 1'b0;
        read_only      = 1'b1;
      end
    end else if (request_addr[16:4] == 13'h0010) begin
      case (request_addr[3:2])
        2'd0:    decoded_target = TargetControl;
        2'd1:    decoded_target = TargetLength;
        2'd2:    decoded_target = TargetCycles;
        default: decoded_target = TargetCount;
      endcase
      read_only = request_addr[3];
    end else if (request_addr[16:6] == 11'h008) begin
      decoded_target = TargetResult;
      read_only      = 1'b1;
    end

    // Refuse writes to read-only words and keep low halves in the holding register
    if (request_write && read_only) begin
      decoded_target = TargetRefuse;
    end
    if (request_write && !decoded_high && decoded_target == TargetLoad && decoded_space != SpaceLine) begin
      decoded_target = TargetHold;
    end
  end

  // Act on the registered target
  // Writes take their data from the partition write register, because a control reset can clear the request fields after the request is taken.
  assign shot_start_write = state == Execute && target == TargetControl && ld_write && ld_wdata[32];
  assign shot_stop_write  = state == Execute && target == TargetControl && ld_write && ld_wdata[33];
  assign length_write     = state == Execute && target == TargetLength && ld_write;
  assign length_wdata     = ld_wdata[55:32];
  assign hold_write       = state == Execute && target == TargetHold && !hold_refused;

  // Refuse a low half as the partition refuses a load, from the start it registers until it has
  // finished, because its halted flag falls one cycle after that start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= run_start;
    end
  end

  assign hold_refused = start_seen || !partition_halted[partition];

  assign selected_rdata   = ld_rdata[partition];

  // Select a register word
  always_comb begin
    case (target)
      TargetControl: read_value = {31'd0, shot_busy};
      TargetLength:  read_value = {8'd0, shot_length};
      TargetCycles:  read_value = shot_cycles;
      TargetCount:   read_value = shot_count;
      TargetResult:  read_value = result_data;
      default:       read_value = '0;
    endcase
  end

  // Register the selected word a cycle ahead of the response
  fsc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (state == Execute),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data  <= '0;
      read_error <= 1'b0;
    end else begin
      read_data  <= read_value;
      read_error <= target == TargetRefuse || (target == TargetHold && hold_refused);
    end
  end

  // Finish from the registered word or the partition's response
  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_data  = '0;
    if (state == Reply) begin
      finish       = 1'b1;
      finish_error = read_error;
      finish_data  = read_data;
    end else if (state == Load) begin
      finish       = ld_done[partition];
      finish_error = ld_error[partition];
      finish_data  = read_high ? selected_rdata[63:32] : selected_rdata[31:0];
    end
  end

  // Step the request and acknowledge levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= Release;
      acknowledge <= 1'b0;
      abandoned   <= 1'b0;
      ld_valid    <= '0;
    end else begin
      ld_valid <= '0;
      case (state)
        Idle: begin
          if (request) begin
            state <= Execute;
          end
        end
        Execute: begin
          abandoned <= 1'b0;
          if (target == TargetLoad) begin
            ld_valid[partition] <= 1'b1;
            state               <= Load;
          end else begin
            state <= Reply;
          end
        end
        Reply: begin
          acknowledge <= 1'b1;
          state       <= Release;
        end
        Load: begin
          // Drop a response whose request went away, because the control side was reset
          if (!request) begin
            abandoned <= 1'b1;
          end
          if (finish) begin
            if (abandoned || !request) begin
              state <= Idle;
            end else begin
              acknowledge <= 1'b1;
              state       <= Release;
            end
          end
        end
        default: begin
          // Reset starts here too, so that a request left high across a core reset is never served.
          // Arm only once the in-reset flag has fallen. A request that the control side raised before
          // it saw the flag is high by then, and is let go until that side has ended it.
          if (!request && settled_second) begin
            acknowledge <= 1'b0;
            state       <= Idle;
          end
        end
      endcase
    end
  end

  // Register the access with the request
  fsc_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (state == Idle && request),
    .test_mode (test_mode),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      target      <= TargetRefuse;
      partition   <= '0;
      read_high   <= 1'b0;
      result_word <= '0;
      ld_write    <= 1'b0;
      ld_space    <= '0;
      ld_addr     <= '0;
      ld_wdata    <= '0;
    end else begin
      target      <= decoded_target;
      partition   <= request_addr[16:15];
      read_high   <= decoded_high;
      result_word <= request_addr[5:2];
      ld_write    <= request_write;
      ld_space    <= decoded_space;
      ld_addr     <= decoded_addr;
      ld_wdata    <= {request_wdata, decoded_space == SpaceLine ? request_wdata : holding};
    end
  end

  // Hold the low half of a 64-bit word
  fsc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_write),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= '0;
    end else begin
      holding <= ld_wdata[63:32];
    end
  end

  // Keep the response for the control side
  fsc_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (finish),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      response_rdata <= finish_data;
      response_error <= finish_error;
    end
  end

endmodule
