diff -ruN a/rtl/fsc_axi_slave.sv b/rtl/fsc_axi_slave.sv
--- a/rtl/fsc_axi_slave.sv
+++ b/rtl/fsc_axi_slave.sv
@@ -31,7 +31,7 @@
   input  logic        response_error
 );
 
-  localparam logic [31:0] IdValue = 32'h4653_4301;
+  localparam logic [31:0] IdValue = 32'h4653_4302;
 
   typedef enum logic [1:0] {
     Idle,
diff -ruN a/rtl/fsc_partition.sv b/rtl/fsc_partition.sv
--- a/rtl/fsc_partition.sv
+++ b/rtl/fsc_partition.sv
@@ -44,6 +44,7 @@
   logic         start;
   logic         stop;
   logic         freeze;
+  logic         desc_stalled;
   logic         program_access;
   logic         program_write;
   logic         program_capture;
@@ -147,6 +148,7 @@
     .line_table     (line_table),
     .freeze         (freeze),
     .desc_valid_o   (desc_valid_o),
+    .desc_stalled   (desc_stalled),
     .desc_ready_i   (desc_ready_i),
     .desc_line_o    (desc_line_o),
     .desc_phase_o   (desc_phase_o),
@@ -192,7 +194,8 @@
     .fetching        (fetching),
     .measuring       (measuring),
     .frame_active    (frame_active),
-    .desc_active     (desc_valid_o)
+    .desc_active     (desc_valid_o),
+    .desc_stalled    (desc_stalled)
   );
 
 endmodule
diff -ruN a/rtl/fsc_partition_control.sv b/rtl/fsc_partition_control.sv
--- a/rtl/fsc_partition_control.sv
+++ b/rtl/fsc_partition_control.sv
@@ -33,7 +33,8 @@
   input  logic         fetching,
   input  logic         measuring,
   input  logic         frame_active,
-  input  logic         desc_active
+  input  logic         desc_active,
+  input  logic         desc_stalled
 );
 
   localparam logic [1:0] SPACE_PROGRAM = 2'd0;
@@ -59,6 +60,7 @@
   logic [2:0]  line_entry;
   logic [31:0] gates;
   logic [31:0] state;
+  logic        stalled;
   logic [31:0] status;
 
   // Register the run port
@@ -168,8 +170,18 @@
     end
   end
 
+  // Sticky stall flag
+  // A stall in the cycle of a shot start is kept, so that no stall is lost.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stalled <= 1'b0;
+    end else begin
+      stalled <= desc_stalled || (stalled && !start);
+    end
+  end
+
   // Status registers
-  assign state  = {6'd0, pc, 15'd0, !run_halted_o};
+  assign state  = {6'd0, pc, 14'd0, stalled, !run_halted_o};
   assign status = load_addr[0] ? state : gates;
 
   // Finish the shot once fetching has stopped, the pipeline has drained and every
diff -ruN a/rtl/fsc_scheduler.sv b/rtl/fsc_scheduler.sv
--- a/rtl/fsc_scheduler.sv
+++ b/rtl/fsc_scheduler.sv
@@ -20,6 +20,7 @@
   output logic                  freeze,
   output logic                  desc_valid_o,
   input  logic                  desc_ready_i,
+  output logic                  desc_stalled,
   output logic [2:0]            desc_line_o,
   output logic [23:0]           desc_phase_o,
   output logic [23:0]           desc_freq_o,
@@ -56,6 +57,7 @@
   assign freeze   = (desc_valid_o && !ready) || (tone_valid && (&slot_busy));
   assign load     = tone_valid && !freeze;
   assign transfer = desc_valid_o && ready;
+  assign desc_stalled = desc_valid_o && !ready;
 
   // Pick the lowest free slot
   always_comb begin
