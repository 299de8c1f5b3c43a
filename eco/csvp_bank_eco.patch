ECO revision of the bank's write arbiter, applied to the base RTL

diff -ru a/rtl/csvp_bank.sv b/rtl/csvp_bank.sv
--- a/rtl/csvp_bank.sv
+++ b/rtl/csvp_bank.sv
@@ -1,10 +1,11 @@
 // Column bank. Each slot's engine column is matched to a local buffer on the
 // way into the two-entry skid, together with per-quad byte counts that B1
 // turns into ranks. The packers append the bytes (B2) and the arbiter grants
-// each memory's write port (B3). A pass is held at B2 on a full-word conflict,
-// a packer that would overflow, or a file end with the file-end queue full,
-// and the skid's stall then rises. The drain sends 64-byte blocks and file
-// tails from the memories to the column stream.
+// each memory's write port (B3), giving it first to a packer that would
+// overflow otherwise. A pass is held at B2 only for a packer that would still
+// overflow, or a file end with the file-end queue full, and the skid's stall
+// then rises. The drain sends 64-byte blocks and file tails from the memories
+// to the column stream.
 module csvp_bank
   import csvp_pkg::*;
 (
@@ -77,7 +78,7 @@
   logic [COLS_PER_BANK-1:0]              full_want;
   logic [COLS_PER_BANK-1:0]              partial_want;
   logic [COLS_PER_BANK-1:0]              grant;
-  logic [COLS_PER_BANK-1:0]              would_overflow;
+  logic [COLS_PER_BANK-1:0]              urgent;
   logic [COLS_PER_BANK-1:0]              packer_empty;
   logic [63:0]                           word_data [COLS_PER_BANK];
   logic [7:0]                            word_mask [COLS_PER_BANK];
@@ -89,7 +90,7 @@
   // B3
   logic [GROUPS*TOGGLE_BITS-1:0] toggle;
   logic [GROUPS*TOGGLE_BITS-1:0] toggle_next;
-  logic                          conflict;
+  logic                          overflow;
   logic [GROUPS-1:0]             group_grant;
   logic [6:0]                    group_address [GROUPS];
   logic [63:0]                   group_data [GROUPS];
@@ -188,7 +189,7 @@
     pass_count <= skid_count;
   end
 
-  assign hold = conflict || would_overflow != '0 || (pass_valid && pass_last && queue_full);
+  assign hold = overflow || (pass_valid && pass_last && queue_full);
   assign take = pass_valid && !hold;
 
   // B2 packers
@@ -210,7 +211,7 @@
       .full_want(full_want[i]),
       .partial_want(partial_want[i]),
       .grant(grant[i]),
-      .would_overflow(would_overflow[i]),
+      .urgent(urgent[i]),
       .word_data(word_data[i]),
       .word_mask(word_mask[i]),
       .free_pointer(free_pointer[POINTER_BITS*i +: POINTER_BITS]),
@@ -225,10 +226,11 @@
   csvp_bank_write_arbiter u_write_arbiter (
     .full_want(full_want),
     .partial_want(partial_want),
+    .urgent(urgent),
     .toggle(toggle),
     .toggle_next(toggle_next),
     .grant(grant),
-    .conflict(conflict)
+    .overflow(overflow)
   );
 
   always_ff @(posedge core_clk) begin
diff -ru a/rtl/csvp_bank_packer.sv b/rtl/csvp_bank_packer.sv
--- a/rtl/csvp_bank_packer.sv
+++ b/rtl/csvp_bank_packer.sv
@@ -27,7 +27,7 @@
   output logic                        full_want,
   output logic                        partial_want,
   input  logic                        grant,
-  output logic                        would_overflow,
+  output logic                        urgent,
   output logic [63:0]                 word_data,
   output logic [7:0]                  word_mask,
 
@@ -96,9 +96,10 @@
   assign empty = fill == 5'd0;
 
   // Fill with the pass, chosen late by take and retire. We keep the free
-  // room (16 - fill) in its own register so that the overflow test, which
-  // feeds the bank's hold, is a single compare.
-  assign would_overflow = pass_valid && 5'(pass_count) > room && !retire;
+  // room (16 - fill) in its own register so that the urgency test, which
+  // feeds the bank's hold, is a single compare. The arbiter decides from it
+  // whether the staging would overflow.
+  assign urgent = pass_valid && 5'(pass_count) > room;
 
   assign pass_total = fill + 5'(pass_count);
   assign pass_fill = pass_last ? (pass_total + 5'd7) & 5'b11000 : pass_total;
diff -ru a/rtl/csvp_bank_write_arbiter.sv b/rtl/csvp_bank_write_arbiter.sv
--- a/rtl/csvp_bank_write_arbiter.sv
+++ b/rtl/csvp_bank_write_arbiter.sv
@@ -1,7 +1,9 @@
-// Write-port arbiter of the base revision. Each memory's port serves the
-// packers of one write group: a full word beats a partial word, and a tie
-// goes to the member after the last tie's winner, held in the toggle. Two
-// full words in one group raise conflict, which holds the bank's input.
+// Write-port arbiter of the ECO revision. Each memory's port serves the
+// packers of one write group. A packer that is urgent (its staging would
+// overflow at the next edge) wins when it is the only urgent member asking;
+// otherwise a full word beats a partial word, and a tie goes to the member
+// after the last tie's winner, held in the toggle. The pass is held only for a
+// packer that would still overflow.
 module csvp_bank_write_arbiter
   import csvp_pkg::*;
 #(
@@ -9,26 +11,31 @@
 ) (
   input  logic [COLS_PER_BANK-1:0]      full_want,
   input  logic [COLS_PER_BANK-1:0]      partial_want,
+  input  logic [COLS_PER_BANK-1:0]      urgent,
   input  logic [GROUPS*TOGGLE_BITS-1:0] toggle,
   output logic [GROUPS*TOGGLE_BITS-1:0] toggle_next,
   output logic [COLS_PER_BANK-1:0]      grant,
-  output logic                          conflict
+  output logic                          overflow
 );
 
   logic [GROUP_SIZE-1:0]  full [GROUPS];
   logic [GROUP_SIZE-1:0]  partial [GROUPS];
+  logic [GROUP_SIZE-1:0]  urgent_member [GROUPS];
+  logic [GROUP_SIZE-1:0]  urgent_request [GROUPS];
   logic [GROUP_SIZE-1:0]  request [GROUPS];
   logic [GROUP_SIZE-1:0]  after_last [GROUPS];
   logic [TOGGLE_BITS-1:0] winner [GROUPS];
-  logic [1:0]             full_count [GROUPS];
+  logic [1:0]             urgent_count [GROUPS];
+  logic [1:0]             urgent_request_count [GROUPS];
   logic [1:0]             request_count [GROUPS];
 
   always_comb begin
     grant = '0;
     toggle_next = toggle;
-    conflict = 1'b0;
+    overflow = 1'b0;
     for (int g = 0; g < GROUPS; g++) begin
-      full_count[g] = '0;
+      urgent_count[g] = '0;
+      urgent_request_count[g] = '0;
       request_count[g] = '0;
       winner[g] = '0;
 
@@ -37,14 +44,18 @@
         if (g + GROUPS * m < COLS_PER_BANK) begin
           full[g][m] = full_want[g + GROUPS * m];
           partial[g][m] = partial_want[g + GROUPS * m];
+          urgent_member[g][m] = urgent[g + GROUPS * m];
         end else begin
           full[g][m] = 1'b0;
           partial[g][m] = 1'b0;
+          urgent_member[g][m] = 1'b0;
         end
       end
       request[g] = (full[g] != '0) ? full[g] : partial[g];
       for (int m = 0; m < GROUP_SIZE; m++) begin
-        full_count[g] = full_count[g] + 2'(full[g][m]);
+        urgent_request[g][m] = urgent_member[g][m] && (full[g][m] || partial[g][m]);
+        urgent_count[g] = urgent_count[g] + 2'(urgent_member[g][m]);
+        urgent_request_count[g] = urgent_request_count[g] + 2'(urgent_request[g][m]);
         request_count[g] = request_count[g] + 2'(request[g][m]);
         after_last[g][m] = request[g][m] && m > int'(toggle[TOGGLE_BITS*g +: TOGGLE_BITS]);
       end
@@ -57,13 +68,27 @@
         if (after_last[g][m]) winner[g] = TOGGLE_BITS'(m);
       end
 
+      // Lone urgent request first
+      for (int m = 0; m < GROUP_SIZE; m++) begin
+        if (urgent_request_count[g] == 2'd1 && urgent_request[g][m]) winner[g] = TOGGLE_BITS'(m);
+      end
+
       for (int m = 0; m < GROUP_SIZE; m++) begin
         if (g + GROUPS * m < COLS_PER_BANK && request[g] != '0 && winner[g] == TOGGLE_BITS'(m)) begin
           grant[g + GROUPS * m] = 1'b1;
         end
       end
       if (request_count[g] > 2'd1) toggle_next[TOGGLE_BITS*g +: TOGGLE_BITS] = winner[g];
-      if (full_count[g] > 2'd1) conflict = 1'b1;
+
+      // Overflow. An urgent member goes without the port exactly when two
+      // members are urgent or an urgent one asks for nothing (it is blocked).
+      // An urgent member's first word is full or closed by a file end, so a
+      // granted one always retires it. We form the hold from these terms and
+      // not from the grant, to keep the round robin off the pass gate's enable.
+      for (int m = 0; m < GROUP_SIZE; m++) begin
+        if (urgent_member[g][m] && !full[g][m] && !partial[g][m]) overflow = 1'b1;
+      end
+      if (urgent_count[g] > 2'd1) overflow = 1'b1;
     end
   end
 
