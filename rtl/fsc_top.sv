// Zippeite-FSC top level

module fsc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic [3:0]   rdo_valid_i,
  input  logic [31:0]  rdo_qubit_i,
  input  logic [3:0]   rdo_value_i,
  output logic [3:0]   rdo_ack_o,
  output logic [7:0]   gen_valid_o,
  input  logic [7:0]   gen_ready_i,
  output logic [807:0] gen_desc_o,
  input  logic         shot_trig_i,
  output logic         shot_busy_o,
  input  logic [17:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [17:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic              core_rst_n;
  logic              control_rst_n;
  logic              core_in_reset;
  logic              core_in_reset_seen;
  logic [255:0]      result_value;
  logic [255:0]      result_arrived;
  logic [3:0]        result_word;
  logic [31:0]       result_data;
  wire  [3:0]        clear_valid;
  wire  [3:0][5:0]   clear_qubit;
  logic [3:0]        ld_valid;
  logic              ld_write;
  logic [1:0]        ld_space;
  logic [9:0]        ld_addr;
  logic [63:0]       ld_wdata;
  wire  [3:0]        ld_done;
  wire  [3:0]        ld_error;
  wire  [3:0][63:0]  ld_rdata;
  logic              run_start;
  logic              run_stop;
  wire  [3:0]        run_halted;
  wire  [3:0]        desc_valid;
  logic [3:0]        desc_ready;
  wire  [3:0][2:0]   desc_line;
  wire  [3:0][98:0]  desc_data;
  logic [3:0][11:0]  desc_start;
  logic              request;
  logic              request_write;
  logic [17:2]       request_addr;
  logic [31:0]       request_wdata;
  logic              acknowledge;
  logic [31:0]       response_rdata;
  logic              response_error;
  logic              shot_start_write;
  logic              shot_stop_write;
  logic              length_write;
  logic [23:0]       length_wdata;
  logic [23:0]       shot_length;
  logic [31:0]       shot_cycles;
  logic [31:0]       shot_count;

  // Synchronize the resets in their own domains
  fsc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  fsc_reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (control_rst_n)
  );

  // Carry the core-in-reset flag to the control clock
  // The synchronizer has no reset, so that a control reset leaves it showing the core's state.
  fsc_sync u_core_reset_flag_sync (
    .clk   (ctl_clk),
    .d     (core_in_reset),
    .q     (core_in_reset_seen)
  );

  // Partitions
  fsc_partition u_part0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .res_value_i       (result_value),
    .res_arrived_i     (result_arrived),
    .res_clear_valid_o (clear_valid[0]),
    .res_clear_qubit_o (clear_qubit[0]),
    .ld_valid_i        (ld_valid[0]),
    .ld_write_i        (ld_write),
    .ld_space_i        (ld_space),
    .ld_addr_i         (ld_addr),
    .ld_wdata_i        (ld_wdata),
    .ld_done_o         (ld_done[0]),
    .ld_error_o        (ld_error[0]),
    .ld_rdata_o        (ld_rdata[0]),
    .run_start_i       (run_start),
    .run_stop_i        (run_stop),
    .run_partition_i   (2'd0),
    .run_halted_o      (run_halted[0]),
    .desc_valid_o      (desc_valid[0]),
    .desc_ready_i      (desc_ready[0]),
    .desc_line_o       (desc_line[0]),
    .desc_phase_o      (desc_data[0][23:0]),
    .desc_freq_o       (desc_data[0][47:24]),
    .desc_amp_o        (desc_data[0][63:48]),
    .desc_env_o        (desc_data[0][71:64]),
    .desc_dur_o        (desc_data[0][87:72]),
    .desc_slot_o       (desc_data[0][91:88]),
    .desc_qubit_o      (desc_data[0][97:92]),
    .desc_meas_o       (desc_data[0][98]),
    .desc_start_i      (desc_start[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  fsc_partition u_part1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .res_value_i       (result_value),
    .res_arrived_i     (result_arrived),
    .res_clear_valid_o (clear_valid[1]),
    .res_clear_qubit_o (clear_qubit[1]),
    .ld_valid_i        (ld_valid[1]),
    .ld_write_i        (ld_write),
    .ld_space_i        (ld_space),
    .ld_addr_i         (ld_addr),
    .ld_wdata_i        (ld_wdata),
    .ld_done_o         (ld_done[1]),
    .ld_error_o        (ld_error[1]),
    .ld_rdata_o        (ld_rdata[1]),
    .run_start_i       (run_start),
    .run_stop_i        (run_stop),
    .run_partition_i   (2'd1),
    .run_halted_o      (run_halted[1]),
    .desc_valid_o      (desc_valid[1]),
    .desc_ready_i      (desc_ready[1]),
    .desc_line_o       (desc_line[1]),
    .desc_phase_o      (desc_data[1][23:0]),
    .desc_freq_o       (desc_data[1][47:24]),
    .desc_amp_o        (desc_data[1][63:48]),
    .desc_env_o        (desc_data[1][71:64]),
    .desc_dur_o        (desc_data[1][87:72]),
    .desc_slot_o       (desc_data[1][91:88]),
    .desc_qubit_o      (desc_data[1][97:92]),
    .desc_meas_o       (desc_data[1][98]),
    .desc_start_i      (desc_start[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  fsc_partition u_part2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .res_value_i       (result_value),
    .res_arrived_i     (result_arrived),
    .res_clear_valid_o (clear_valid[2]),
    .res_clear_qubit_o (clear_qubit[2]),
    .ld_valid_i        (ld_valid[2]),
    .ld_write_i        (ld_write),
    .ld_space_i        (ld_space),
    .ld_addr_i         (ld_addr),
    .ld_wdata_i        (ld_wdata),
    .ld_done_o         (ld_done[2]),
    .ld_error_o        (ld_error[2]),
    .ld_rdata_o        (ld_rdata[2]),
    .run_start_i       (run_start),
    .run_stop_i        (run_stop),
    .run_partition_i   (2'd2),
    .run_halted_o      (run_halted[2]),
    .desc_valid_o      (desc_valid[2]),
    .desc_ready_i      (desc_ready[2]),
    .desc_line_o       (desc_line[2]),
    .desc_phase_o      (desc_data[2][23:0]),
    .desc_freq_o       (desc_data[2][47:24]),
    .desc_amp_o        (desc_data[2][63:48]),
    .desc_env_o        (desc_data[2][71:64]),
    .desc_dur_o        (desc_data[2][87:72]),
    .desc_slot_o       (desc_data[2][91:88]),
    .desc_qubit_o      (desc_data[2][97:92]),
    .desc_meas_o       (desc_data[2][98]),
    .desc_start_i      (desc_start[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  fsc_partition u_part3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .res_value_i       (result_value),
    .res_arrived_i     (result_arrived),
    .res_clear_valid_o (clear_valid[3]),
    .res_clear_qubit_o (clear_qubit[3]),
    .ld_valid_i        (ld_valid[3]),
    .ld_write_i        (ld_write),
    .ld_space_i        (ld_space),
    .ld_addr_i         (ld_addr),
    .ld_wdata_i        (ld_wdata),
    .ld_done_o         (ld_done[3]),
    .ld_error_o        (ld_error[3]),
    .ld_rdata_o        (ld_rdata[3]),
    .run_start_i       (run_start),
    .run_stop_i        (run_stop),
    .run_partition_i   (2'd3),
    .run_halted_o      (run_halted[3]),
    .desc_valid_o      (desc_valid[3]),
    .desc_ready_i      (desc_ready[3]),
    .desc_line_o       (desc_line[3]),
    .desc_phase_o      (desc_data[3][23:0]),
    .desc_freq_o       (desc_data[3][47:24]),
    .desc_amp_o        (desc_data[3][63:48]),
    .desc_env_o        (desc_data[3][71:64]),
    .desc_dur_o        (desc_data[3][87:72]),
    .desc_slot_o       (desc_data[3][91:88]),
    .desc_qubit_o      (desc_data[3][97:92]),
    .desc_meas_o       (desc_data[3][98]),
    .desc_start_i      (desc_start[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // Readout and latest results
  fsc_readout u_readout (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .rdo_valid_i    (rdo_valid_i),
    .rdo_qubit_i    (rdo_qubit_i),
    .rdo_value_i    (rdo_value_i),
    .rdo_ack_o      (rdo_ack_o),
    .shot_clear     (run_start),
    .clear_valid    (clear_valid),
    .clear_qubit    (clear_qubit),
    .result_value   (result_value),
    .result_arrived (result_arrived),
    .read_word      (result_word),
    .read_data      (result_data)
  );

  // Descriptors to the generator lines
  fsc_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_line   (desc_line),
    .desc_data   (desc_data),
    .desc_start  (desc_start),
    .gen_valid_o (gen_valid_o),
    .gen_ready_i (gen_ready_i),
    .gen_desc_o  (gen_desc_o)
  );

  // Control registers on ctl_clk
  fsc_axi_slave u_axi (
    .ctl_clk        (ctl_clk),
    .rst_n          (control_rst_n),
    .test_mode      (test_mode),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .core_in_reset  (core_in_reset_seen),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  // Core side of register and memory accesses
  fsc_loader u_loader (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .request          (request),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .core_in_reset    (core_in_reset),
    .shot_start_write (shot_start_write),
    .shot_stop_write  (shot_stop_write),
    .length_write     (length_write),
    .length_wdata     (length_wdata),
    .shot_busy        (shot_busy_o),
    .partition_halted (run_halted),
    .run_start        (run_start),
    .shot_length      (shot_length),
    .shot_cycles      (shot_cycles),
    .shot_count       (shot_count),
    .result_word      (result_word),
    .result_data      (result_data),
    .ld_valid         (ld_valid),
    .ld_write         (ld_write),
    .ld_space         (ld_space),
    .ld_addr          (ld_addr),
    .ld_wdata         (ld_wdata),
    .ld_done          (ld_done),
    .ld_error         (ld_error),
    .ld_rdata         (ld_rdata)
  );

  // Shot timing
  fsc_shot u_shot (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .shot_trig_i  (shot_trig_i),
    .shot_busy_o  (shot_busy_o),
    .start_write  (shot_start_write),
    .stop_write   (shot_stop_write),
    .length_write (length_write),
    .length_wdata (length_wdata),
    .run_halted   (run_halted),
    .run_start    (run_start),
    .run_stop     (run_stop),
    .shot_length  (shot_length),
    .shot_cycles  (shot_cycles),
    .shot_count   (shot_count)
  );

endmodule
