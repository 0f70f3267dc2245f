Release 2.1: counters 10 and 11 independent, reference model mended

Counter 11 counts a frame that ends before its IPv4 total length whatever
fault the parser found in it, so a frame that is both malformed and cut
counts in counters 10 and 11. Truncation is judged against the total length
as read: ip_header is set by every IPv4 first word that is read, accepted or
not, so a whole frame with a rejected header counts in counter 10 alone, and
a frame stopped before its total length was read counts as cut.

--- a/rtl/ddsfw_parser.sv
+++ b/rtl/ddsfw_parser.sv
@@ -899,7 +899,7 @@
         frame_await    <= frame_await | announce;
         vlan_count     <= e_vlan;
         ipv4           <= e_ipv4;
-        ip_header      <= ip_header | ((ip_first != 2'b00) & ~first_bad);
+        ip_header      <= ip_header | (ip_first != 2'b00);
         fragmented     <= flags_fragmented;
         first_fragment <= flags_first;
         later_fragment <= flags_later;
@@ -1152,8 +1152,13 @@
 
   // A fragment that is malformed or truncated counts as such, and a later
   // fragment or a first one without RTPS passes only when whole.
+  //
+  // Truncation is judged against the IPv4 total length as read, also when
+  // the header was rejected or another fault stopped the parse, so that a
+  // frame that is both malformed and cut counts in both counters. A frame
+  // stopped before its total length was read counts as cut there.
   always_comb begin
-    end_truncated = ~malformed & ~not_dds &
+    end_truncated = ~not_dds &
                     ((ipv4 & ~ip_header) | (ip_header & (frame_length < ip_end)));
     end_malformed = (malformed | (rtps_magic & ~rtps_decided & ~end_truncated));
     end_fragment  = fragment & ~malformed & ~end_truncated;
