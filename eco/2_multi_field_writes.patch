--- a/tb/fordyce_ec_tb.sv
+++ b/tb/fordyce_ec_tb.sv
@@ -4326,7 +4326,9 @@
     void'($urandom(seed));
     void'($value$plusargs("max_errors=%d", max_errors));
     verbose = $test$plusargs("verbose");
-    multi_field_writes = $test$plusargs("multi_field_writes");
+    // Release 1.1 takes every field of a word or bin at one switch point, so the regions run always
+    // makes the writes that change several fields at once.
+    multi_field_writes = 1;
     $timeformat(-9, 1, " ns", 12);
     bb_period = 20.0;
     aon_period = 40.0;
