--- a/rtl/dmc_csr.sv
+++ b/rtl/dmc_csr.sv
@@ -47,7 +47,8 @@
   input  logic [15:0]     ecc_corrected,
   input  logic [15:0]     ecc_uncorrected,
   input  logic [29:6]     ecc_address,
-  input  logic            ecc_address_valid
+  input  logic            ecc_address_valid,
+  input  logic            ecc_address_uncorrectable
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -664,6 +665,7 @@
       end
       REG_ECC_ADDRESS: begin
         read_value[29:6] = ecc_address;
+        read_value[1] = ecc_address_uncorrectable;
         read_value[0] = ecc_address_valid;
       end
       default: begin
--- a/rtl/dmc_return.sv
+++ b/rtl/dmc_return.sv
@@ -28,7 +28,8 @@
   output logic [15:0]     ecc_corrected,
   output logic [15:0]     ecc_uncorrected,
   output logic [29:6]     ecc_address,
-  output logic            ecc_address_valid
+  output logic            ecc_address_valid,
+  output logic            ecc_address_uncorrectable
 );
 
   localparam int ISSUE_DEPTH = 16;
@@ -776,16 +777,22 @@
       ecc_uncorrected <= '0;
       ecc_address <= '0;
       ecc_address_valid <= 1'b0;
+      ecc_address_uncorrectable <= 1'b0;
     end else if (ecc_clear) begin
       ecc_corrected <= '0;
       ecc_uncorrected <= '0;
       ecc_address <= '0;
       ecc_address_valid <= 1'b0;
+      ecc_address_uncorrectable <= 1'b0;
     end else if (correct_valid) begin
       ecc_corrected <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
       ecc_uncorrected <= uncorrected_sum[16] ? 16'hFFFF : uncorrected_sum[15:0];
+      // Valid is set by every error, held or not, so that its flop keeps its logic.
       if (|{correct_corrected, correct_uncorrected}) begin
-        ecc_address <= correct_address;
+        if (!ecc_address_uncorrectable) begin
+          ecc_address <= correct_address;
+          ecc_address_uncorrectable <= |correct_uncorrected;
+        end
         ecc_address_valid <= 1'b1;
       end
     end
--- a/rtl/sussex_dmc.sv
+++ b/rtl/sussex_dmc.sv
@@ -136,6 +136,7 @@
   logic [15:0]     ecc_uncorrected;
   logic [29:6]     ecc_address;
   logic            ecc_address_valid;
+  logic            ecc_address_uncorrectable;
 
   dmc_csr u_csr (
     .clk_ctl           (clk_ctl),
@@ -178,7 +179,8 @@
     .ecc_corrected     (ecc_corrected),
     .ecc_uncorrected   (ecc_uncorrected),
     .ecc_address       (ecc_address),
-    .ecc_address_valid (ecc_address_valid)
+    .ecc_address_valid (ecc_address_valid),
+    .ecc_address_uncorrectable (ecc_address_uncorrectable)
   );
 
   // The core runs only on loaded copies
@@ -533,7 +535,8 @@
     .ecc_corrected     (ecc_corrected),
     .ecc_uncorrected   (ecc_uncorrected),
     .ecc_address       (ecc_address),
-    .ecc_address_valid (ecc_address_valid)
+    .ecc_address_valid (ecc_address_valid),
+    .ecc_address_uncorrectable (ecc_address_uncorrectable)
   );
 
 endmodule
