diff -ru a/rtl/merida_pxb.sv b/rtl/merida_pxb.sv
--- a/rtl/merida_pxb.sv
+++ b/rtl/merida_pxb.sv
@@ -1,6 +1,6 @@
 module merida_pxb #(
   parameter int          CREDITS     = 16,
-  parameter logic [31:0] IDCODE      = 32'h1A75_0001
+  parameter logic [31:0] IDCODE      = 32'h2A75_0001
 ) (
   input  logic         geo0_valid,
   output logic         geo0_ready,
diff -ru a/rtl/pxb_ingress.sv b/rtl/pxb_ingress.sv
--- a/rtl/pxb_ingress.sv
+++ b/rtl/pxb_ingress.sv
@@ -172,6 +172,7 @@
   logic       is_config;
   logic       is_reserved;
   logic       sequence_error;
+  logic       reserved_field;
   logic       config_error;
   logic       settled;
   logic       config_bad;
@@ -185,7 +186,9 @@
   assign is_triangle    = head.kind == KIND_TRIANGLE;
   assign is_config      = head.kind == KIND_CONFIG;
   assign is_reserved    = head.kind == 2'd3;
-  assign sequence_error = second_half && !is_vertex;
+  // revision B: a triangle whose reserved field is not zero is a sequence error
+  assign reserved_field = is_triangle && (|head.data[127:112]);
+  assign sequence_error = (second_half && !is_vertex) || reserved_field;
   assign config_error   = is_config && settled && config_bad;
   assign opcode         = head.data[3:0];
   assign config_known   = (opcode == OP_OWNERS) || (opcode == OP_FLUSH) || (opcode == OP_PRESET);
diff -ru a/rtl/pxb_tap.sv b/rtl/pxb_tap.sv
--- a/rtl/pxb_tap.sv
+++ b/rtl/pxb_tap.sv
@@ -1,5 +1,5 @@
 module pxb_tap #(
-  parameter logic [31:0] IDCODE = 32'h1A75_0001
+  parameter logic [31:0] IDCODE = 32'h2A75_0001
 ) (
   input  logic        tck,
   input  logic        trst_n,
