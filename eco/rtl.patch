diff -ruN a/rtl/top/dpd_ahb_slave.sv b/rtl/top/dpd_ahb_slave.sv
--- a/rtl/top/dpd_ahb_slave.sv
+++ b/rtl/top/dpd_ahb_slave.sv
@@ -10,7 +10,7 @@
   input  logic        ahb_active,
   input  logic        ahb_hwrite,
   input  logic [2:0]  ahb_hsize,
-  input  logic [2:0]  ahb_hwdata_low,
+  input  logic [7:0]  ahb_hwdata_low,
   input  logic        ahb_hready,
   output logic        ahb_hreadyout,
   output logic [31:0] ahb_hrdata,
@@ -24,6 +24,7 @@
   output logic        load_accept,
   input  logic        capture_done_toggle,
   output logic        capture_toggle,
+  output logic [7:0]  capture_delay,
   output logic        read_start,
   output logic        read_issue,
   input  logic        read_done,
@@ -56,6 +57,7 @@
   logic        in_registers;
   logic        in_bank;
   logic        in_capture;
+  logic        in_delay;
   logic        counter;
   logic        size_fault;
   logic        write_fault;
@@ -73,6 +75,8 @@
   logic        data_served;
   logic        data_irq_status;
   logic        data_irq_enable;
+  logic        data_delay_read;
+  logic        data_delay_write;
   logic [2:0]  data_index;
   logic [31:0] register_value;
   logic [1:0]  irq_status;
@@ -88,6 +92,7 @@
   assign in_registers = ahb_haddr[15:5] == '0;
   assign in_bank = ahb_haddr[15:11] == 5'b00001;
   assign in_capture = ahb_haddr[15:11] == 5'b00010 || ahb_haddr[15:13] == 3'b001;
+  assign in_delay = ahb_haddr[15:2] == 14'h0008;
   assign counter = in_registers && index[2:1] == 2'b11;
   assign size_fault = ahb_hsize > 3'd2
                    || (ahb_hsize == 3'd1 && ahb_haddr[0])
@@ -97,6 +102,8 @@
     write_fault = 1'b1;
     if (in_bank) begin
       write_fault = load_locked;
+    end else if (in_delay && ahb_hsize == 3'd2) begin
+      write_fault = capture_busy || !compute_ready;
     end else if (in_registers && ahb_hsize == 3'd2) begin
       case (index)
         LOAD:
@@ -113,7 +120,7 @@
 
   always_comb begin
     read_fault = 1'b1;
-    if (in_registers && !counter)
+    if ((in_registers && !counter) || in_delay)
       read_fault = 1'b0;
     else if (counter || in_bank)
       read_fault = !compute_ready;
@@ -219,12 +226,16 @@
       data_served <= 1'b0;
       data_irq_status <= 1'b0;
       data_irq_enable <= 1'b0;
+      data_delay_read <= 1'b0;
+      data_delay_write <= 1'b0;
       bank_write <= '0;
     end else begin
       data_register_read <= accepted && !ahb_hwrite && in_registers && !counter;
       data_served <= state == READ_WAIT && read_done;
       data_irq_status <= accepted && ahb_hwrite && in_registers && index == IRQ_STATUS;
       data_irq_enable <= accepted && ahb_hwrite && in_registers && index == IRQ_ENABLE;
+      data_delay_read <= accepted && !ahb_hwrite && in_delay;
+      data_delay_write <= accepted && ahb_hwrite && in_delay;
       bank_write <= {2{accepted && ahb_hwrite && in_bank}} & {ahb_haddr[10], !ahb_haddr[10]};
     end
   end
@@ -254,11 +265,19 @@
 
   assign irq = |(irq_status & irq_enable);
 
+  // capture delay, held while a capture runs since a write then gets ERROR
+  always_ff @(posedge hclk) begin
+    if (!reset_n)
+      capture_delay <= '0;
+    else if (data_delay_write)
+      capture_delay <= ahb_hwdata_low;
+  end
+
   // read data
   always_comb begin
     case (data_index)
       ID:
-        register_value = {16'h4450, 8'h01, 8'(NUM_NONLINEAR)};
+        register_value = {16'h4450, 8'h02, 8'(NUM_NONLINEAR)};
       STATUS:
         register_value = {25'd0, load_set, load_bank, 1'b0, compute_ready, capture_busy, load_busy};
       IRQ_STATUS:
@@ -273,6 +292,8 @@
   always_comb begin
     if (data_register_read)
       ahb_hrdata = register_value;
+    else if (data_delay_read)
+      ahb_hrdata = {24'd0, capture_delay};
     else if (data_served)
       ahb_hrdata = read_result;
     else
diff -ruN a/rtl/top/dpd_capture_engine.sv b/rtl/top/dpd_capture_engine.sv
--- a/rtl/top/dpd_capture_engine.sv
+++ b/rtl/top/dpd_capture_engine.sv
@@ -4,6 +4,7 @@
   input  logic         reset_n,
   input  logic         compute_reset_n,
   input  logic         command_toggle,
+  input  logic [7:0]   delay,
   input  logic [223:0] capture_bus,
   input  logic [47:0]  obs_data,
   input  logic         obs_valid,
@@ -12,6 +13,8 @@
   output logic [7:0]   write_address,
   output logic [223:0] code_data,
   output logic [48:0]  adc_data,
+  output logic         adc_write_enable,
+  output logic [7:0]   adc_write_address,
   output logic         done_toggle
 );
 
@@ -19,6 +22,8 @@
   logic       take;
   logic       finish;
   logic [8:0] count;
+  logic [7:0] lag;
+  logic [8:0] adc_count;
   logic       deskew_clk;
 
   // command
@@ -35,7 +40,7 @@
   // the count starts at -32, so the first write, 33 edges after the enable rises, goes to address 0
   assign write_enable = capture_enable && !count[8];
   assign write_address = count[7:0];
-  assign finish = capture_enable && count == 9'd256;
+  assign finish = capture_enable && adc_count == 9'd256;
 
   always_ff @(posedge clk) begin
     if (take)
@@ -44,7 +49,26 @@
       count <= count + 9'd1;
   end
 
-  // enable bit of the top's ctrl register, lowered after the last write
+  // The ADC window trails the code window by the delay. The delay register
+  // loads only at the command, while the slave holds CAPTURE_DELAY steady.
+  always_ff @(posedge clk) begin
+    if (take)
+      lag <= delay;
+    else if (capture_enable && lag != 8'd0)
+      lag <= lag - 8'd1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (take)
+      adc_count <= 9'd480;
+    else if (capture_enable && lag == 8'd0)
+      adc_count <= adc_count + 9'd1;
+  end
+
+  assign adc_write_enable = capture_enable && !adc_count[8];
+  assign adc_write_address = adc_count[7:0];
+
+  // enable bit of the top's ctrl register, lowered after the last ADC write
   always_ff @(posedge clk) begin
     if (!reset_n)
       capture_enable <= 1'b0;
diff -ruN a/rtl/top/dpd_top.sv b/rtl/top/dpd_top.sv
--- a/rtl/top/dpd_top.sv
+++ b/rtl/top/dpd_top.sv
@@ -49,6 +49,7 @@
   logic         load_done;
   logic         load_done_toggle;
   logic         capture_toggle;
+  logic [7:0]   capture_delay;
   logic         capture_done_toggle;
   logic         read_start;
   logic         read_issue;
@@ -79,6 +80,8 @@
   logic         capture_enable;
   logic         capture_write;
   logic [7:0]   capture_address;
+  logic         adc_write;
+  logic [7:0]   adc_address;
   logic [223:0] capture_code;
   logic [48:0]  capture_adc;
   logic [1:0]   server_bank_read;
@@ -158,7 +161,7 @@
     .ahb_active          (ahb_htrans[1]),
     .ahb_hwrite          (ahb_hwrite),
     .ahb_hsize           (ahb_hsize),
-    .ahb_hwdata_low      (ahb_hwdata[2:0]),
+    .ahb_hwdata_low      (ahb_hwdata[7:0]),
     .ahb_hready          (ahb_hready),
     .ahb_hreadyout       (ahb_hreadyout),
     .ahb_hrdata          (ahb_hrdata),
@@ -172,6 +175,7 @@
     .load_accept         (load_accept),
     .capture_done_toggle (capture_done_toggle),
     .capture_toggle      (capture_toggle),
+    .capture_delay       (capture_delay),
     .read_start          (read_start),
     .read_issue          (read_issue),
     .read_done           (read_done),
@@ -270,20 +274,23 @@
   );
 
   dpd_capture_engine u_capture_engine (
-    .clk             (clk),
-    .scan_en         (scan_en),
-    .reset_n         (engine_reset_n),
-    .compute_reset_n (compute_reset_n),
-    .command_toggle  (capture_toggle),
-    .capture_bus     (capt[0]),
-    .obs_data        (obs_data),
-    .obs_valid       (obs_valid),
-    .capture_enable  (capture_enable),
-    .write_enable    (capture_write),
-    .write_address   (capture_address),
-    .code_data       (capture_code),
-    .adc_data        (capture_adc),
-    .done_toggle     (capture_done_toggle)
+    .clk               (clk),
+    .scan_en           (scan_en),
+    .reset_n           (engine_reset_n),
+    .compute_reset_n   (compute_reset_n),
+    .command_toggle    (capture_toggle),
+    .delay             (capture_delay),
+    .capture_bus       (capt[0]),
+    .obs_data          (obs_data),
+    .obs_valid         (obs_valid),
+    .capture_enable    (capture_enable),
+    .write_enable      (capture_write),
+    .write_address     (capture_address),
+    .code_data         (capture_code),
+    .adc_data          (capture_adc),
+    .adc_write_enable  (adc_write),
+    .adc_write_address (adc_address),
+    .done_toggle       (capture_done_toggle)
   );
 
   dpd_read_server u_read_server (
@@ -327,9 +334,9 @@
   ) u_adc_capture (
     .clk        (clk),
     .reset_n    (engine_reset_n),
-    .enable     (capture_write || server_adc_read),
-    .write      (capture_write),
-    .address    (capture_write ? capture_address : server_word),
+    .enable     (adc_write || server_adc_read),
+    .write      (adc_write),
+    .address    (adc_write ? adc_address : server_word),
     .write_data (capture_adc),
     .read_data  (adc_word)
   );
