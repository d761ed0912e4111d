diff --git a/tb/nerine_ccs_tb.sv b/tb/nerine_ccs_tb.sv
index 95df6e1..6c9a260 100644
--- a/tb/nerine_ccs_tb.sv
+++ b/tb/nerine_ccs_tb.sv
@@ -168,6 +168,7 @@ module nerine_ccs_tb;
   int before_write_empty = 0;
   int before_write_old = 0;
   int file_samples_checked = 0;
+  int file_samples_differing = 0;
   int holds_seen = 0;
   realtime last_return_time = -1.0e9;
 
@@ -177,8 +178,10 @@ module nerine_ccs_tb;
   int measure_samples [LANES];
 
   // ARITHMETIC VECTORS
-  localparam int VECTOR_MATRICES = 4;
-  localparam int VECTOR_FRAMES = 64;
+  // Written into the revision B copy by its own model/gen_cases.py
+  localparam string VECTOR_FOLDER = "build/revb/src/tests/cases/arith/";
+  localparam int VECTOR_MATRICES = 10;
+  localparam int VECTOR_FRAMES = 256;
   logic [35:0]  vector_weights [VECTOR_MATRICES*16];
   logic [7:0]   vector_rshift [VECTOR_MATRICES];
   logic [195:0] vector_frames [VECTOR_FRAMES];
@@ -466,9 +469,11 @@ module nerine_ccs_tb;
                            i, edge_now, $signed(value), $signed(head.value), head.index, head.channel, head.accept_edge));
           if (head.has_file) begin
             file_samples_checked++;
-            if (value !== head.file_value)
+            if (value !== head.file_value) begin
+              file_samples_differing++;
               report::fail($sformatf("lane %0d edge %0d: rec_data %0d differs from the vector file value %0d (index %0d, channel %0d)",
                              i, edge_now, $signed(value), $signed(head.file_value), head.index, head.channel));
+            end
           end
         end
       end else begin
@@ -1366,9 +1371,9 @@ module nerine_ccs_tb;
     int fd;
     names = '{"weights.hex", "rshift.hex", "frames.hex", "words.hex", "samples.hex"};
     foreach (names[i]) begin
-      fd = $fopen({"tests/cases/arith/", names[i]}, "r");
+      fd = $fopen({VECTOR_FOLDER, names[i]}, "r");
       if (fd == 0) begin
-        report::fail($sformatf("vector file tests/cases/arith/%s cannot be read", names[i]));
+        report::fail($sformatf("vector file %s%s cannot be read", VECTOR_FOLDER, names[i]));
         return 1'b0;
       end
       $fclose(fd);
@@ -1393,11 +1398,11 @@ module nerine_ccs_tb;
     for (int i = 0; i < VECTOR_FRAMES; i++) vector_frames[i] = {4'hf, 192'b0};
     for (int i = 0; i < VECTOR_MATRICES*VECTOR_FRAMES; i++) vector_words[i] = {4'hf, 32'b0};
     for (int i = 0; i < VECTOR_MATRICES*VECTOR_FRAMES*16; i++) vector_samples[i] = 16'hffff;
-    $readmemh("tests/cases/arith/weights.hex", vector_weights);
-    $readmemh("tests/cases/arith/rshift.hex", vector_rshift);
-    $readmemh("tests/cases/arith/frames.hex", vector_frames);
-    $readmemh("tests/cases/arith/words.hex", vector_words);
-    $readmemh("tests/cases/arith/samples.hex", vector_samples);
+    $readmemh({VECTOR_FOLDER, "weights.hex"}, vector_weights);
+    $readmemh({VECTOR_FOLDER, "rshift.hex"}, vector_rshift);
+    $readmemh({VECTOR_FOLDER, "frames.hex"}, vector_frames);
+    $readmemh({VECTOR_FOLDER, "words.hex"}, vector_words);
+    $readmemh({VECTOR_FOLDER, "samples.hex"}, vector_samples);
     for (int i = 0; i < VECTOR_MATRICES; i++)
       if (vector_rshift[i] > 31) report::fail($sformatf("rshift.hex line %0d missing or above 31", i + 1));
     for (int i = 0; i < VECTOR_FRAMES; i++)
@@ -1436,6 +1441,72 @@ module nerine_ccs_tb;
              VECTOR_MATRICES*VECTOR_FRAMES, VECTOR_MATRICES*VECTOR_FRAMES*16, mismatches);
   endfunction
 
+  // ROUNDING TIES
+  // Every tie that the specification lists as reachable must be in the vectors: at the
+  // quantizer for e 0..15, at the rescale for s 1..14 with q even and odd of both signs, and
+  // d = 16,384 and -16,384 at s = 15 and d = 32,768 at s = 16.
+  function automatic string tie_name(int odd, int negative);
+    string parity;
+    string sign;
+    parity = odd ? "odd" : "even";
+    sign = negative ? "negative" : "positive";
+    return {"q ", parity, " ", sign};
+  endfunction
+
+  function automatic void check_vector_ties();
+    int quantizer_ties [16][2][2];
+    int rescale_ties [17][2][2];
+    weight_set_t weights;
+    logic [31:0] word;
+    longint a;
+    longint d;
+    int e;
+    int s;
+    int total;
+    string missing;
+    foreach (quantizer_ties[i, j, k]) quantizer_ties[i][j][k] = 0;
+    foreach (rescale_ties[i, j, k]) rescale_ties[i][j][k] = 0;
+    total = 0;
+    for (int m = 0; m < VECTOR_MATRICES; m++) begin
+      weights = vector_weight_set(m);
+      for (int n = 0; n < VECTOR_FRAMES; n++) begin
+        word = vector_words[m*VECTOR_FRAMES + n][31:0];
+        e = int'(word[31:28]);
+        for (int k = 0; k < 4; k++) begin
+          a = arith::coefficient(weights, vector_frames[n][191:0], k);
+          if (arith::is_tie(a, e + 1)) begin
+            quantizer_ties[e][int'((a >>> (e + 1)) & 1)][int'(a < 0)]++;
+            total++;
+          end
+        end
+        s = arith::rescale_shift(int'(vector_rshift[m]), word);
+        for (int c = 0; c < 16; c++) begin
+          d = arith::dot(weights, word, c);
+          if (arith::is_tie(d, s)) begin
+            if (s > 16) report::fail($sformatf("matrix %0d frame %0d channel %0d: tie at s = %0d", m, n, c, s));
+            else rescale_ties[s][int'((d >>> s) & 1)][int'(d < 0)]++;
+            total++;
+          end
+        end
+      end
+    end
+
+    missing = "";
+    foreach (quantizer_ties[i, odd, negative])
+      if (quantizer_ties[i][odd][negative] == 0)
+        missing = {missing, $sformatf(" quantizer e %0d %s,", i, tie_name(odd, negative))};
+    foreach (rescale_ties[i, odd, negative])
+      if (i >= 1 && i <= 14 && rescale_ties[i][odd][negative] == 0)
+        missing = {missing, $sformatf(" rescale s %0d %s,", i, tie_name(odd, negative))};
+    if (rescale_ties[15][0][0] == 0) missing = {missing, " rescale s 15 d 16384,"};
+    if (rescale_ties[15][1][1] == 0) missing = {missing, " rescale s 15 d -16384,"};
+    if (rescale_ties[16][0][0] == 0) missing = {missing, " rescale s 16 d 32768,"};
+    if (rescale_ties[15][1][0] + rescale_ties[15][0][1] + rescale_ties[16][1][0] + rescale_ties[16][0][1] + rescale_ties[16][1][1] != 0)
+      report::fail("rescale tie at s = 15 or 16 that the range of d cannot give");
+    if (missing != "") report::fail({"rounding ties not in the vectors:", missing});
+    $display("vector files: %0d rounding ties", total);
+  endfunction
+
   // One LOAD and RUN: the frames are captured as indices 0.., then every channel of each is read.
   task automatic arith_pass(weight_set_t weights, int rshift, logic [191:0] frames [$], int matrix);
     bundle_t bundle;
@@ -1475,6 +1546,7 @@ module nerine_ccs_tb;
     if (!vector_files_present()) return;
     check_vector_arithmetic();
     if (report::errors > 0) return;
+    check_vector_ties();
     power_on();
     for (int n = 0; n < VECTOR_FRAMES; n++) frames.push_back(vector_frames[n][191:0]);
     for (int m = 0; m < VECTOR_MATRICES; m++) begin
@@ -1484,6 +1556,7 @@ module nerine_ccs_tb;
         report::fail($sformatf("matrix %0d: %0d samples compared with samples.hex, expected %0d", m,
                        file_samples_checked - checked, VECTOR_FRAMES*16));
     end
+    $display("samples.hex: %0d samples compared at the ports, %0d differ", file_samples_checked, file_samples_differing);
 
     // extreme shifts and weights of the bench's own
     for (int pass = 0; pass < 4; pass++) begin
@@ -2161,10 +2234,13 @@ module nerine_ccs_tb;
 
   initial begin : main
     real phases [6];
+    int error_limit;
     phases = '{3.1, 9.4, 5.0, 10.9, 1.7, 7.6};
     void'($value$plusargs("test=%s", test_name));
     report::test_name = test_name;
     void'($value$plusargs("seed=%d", seed));
+    // +error_limit=N lets a failing run go on, to count its mismatches
+    if ($value$plusargs("error_limit=%d", error_limit)) report::limit = error_limit;
     void'($value$plusargs("period_ns=%f", sample_period));
     if ($test$plusargs("test_mode=1")) test_mode = 1'b1;
     if ($test$plusargs("reset_early=1")) reset_early = 1'b1;
diff --git a/tb/nerine_ccs_tb_pkg.sv b/tb/nerine_ccs_tb_pkg.sv
index fbcf890..12aaa1b 100644
--- a/tb/nerine_ccs_tb_pkg.sv
+++ b/tb/nerine_ccs_tb_pkg.sv
@@ -39,6 +39,22 @@ package nerine_ccs_tb_pkg;
       return value;
     endfunction
 
+    // value / 2^shift rounded half to even, for shift >= 1
+    static function longint round_shift(longint value, int shift);
+      longint quotient;
+      longint remainder;
+      longint half;
+      quotient = value >>> shift;
+      remainder = value - (quotient <<< shift);
+      half = 64'sd1 <<< (shift - 1);
+      if (remainder > half || (remainder == half && quotient[0])) return quotient + 1;
+      return quotient;
+    endfunction
+
+    static function bit is_tie(longint value, int shift);
+      return shift >= 1 && (value & ((64'sd1 <<< shift) - 1)) == (64'sd1 <<< (shift - 1));
+    endfunction
+
     // PROJECTION AND QUANTIZER
     static function longint coefficient(weight_set_t weights, logic [191:0] frame, int component);
       longint sum;
@@ -70,24 +86,37 @@ package nerine_ccs_tb_pkg;
       word = '0;
       word[31:28] = 4'(exponent);
       for (int k = 0; k < 4; k++) begin
-        mantissa = clamp((a[k] + (64'sd1 <<< exponent)) >>> (exponent + 1), -64, 63);
+        mantissa = clamp(round_shift(a[k], exponent + 1), -64, 63);
         word[7*k +: 7] = 7'(mantissa);
       end
       return word;
     endfunction
 
     // RECONSTRUCTION
-    static function logic [13:0] reconstruct(weight_set_t weights, int rshift, logic [31:0] word, int channel);
+    static function longint dot(weight_set_t weights, logic [31:0] word, int channel);
       longint d;
-      longint value;
       logic [6:0] raw;
       d = 0;
       for (int k = 0; k < 4; k++) begin
         raw = word[7*k +: 7];
         d += longint'($signed(raw)) * longint'(weight_of(weights, k, channel));
       end
-      value = d <<< (int'(word[31:28]) + 1);
-      if (rshift > 0) value = (value + (64'sd1 <<< (rshift - 1))) >>> rshift;
+      return d;
+    endfunction
+
+    // s = R - (e + 1), a left shift when s <= 0
+    static function int rescale_shift(int rshift, logic [31:0] word);
+      return rshift - (int'(word[31:28]) + 1);
+    endfunction
+
+    static function logic [13:0] reconstruct(weight_set_t weights, int rshift, logic [31:0] word, int channel);
+      longint d;
+      longint value;
+      int shift;
+      d = dot(weights, word, channel);
+      shift = rescale_shift(rshift, word);
+      if (shift >= 1) value = round_shift(d, shift);
+      else value = d <<< -shift;
       return 14'(clamp(value, -8192, 8191));
     endfunction
 
