diff --git a/design.json b/design.json
index 03e1f00..998f194 100644
--- a/design.json
+++ b/design.json
@@ -62,6 +62,8 @@
       "+test=config",
       "+test=backpressure",
       "+test=hazards",
+      "+test=poison",
+      "+test=starvation",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
diff --git a/tb/iecc_bench_pkg.sv b/tb/iecc_bench_pkg.sv
index 5a0c732..71a5dd6 100644
--- a/tb/iecc_bench_pkg.sv
+++ b/tb/iecc_bench_pkg.sv
@@ -24,8 +24,8 @@ package iecc_bench_pkg;
   localparam logic [7:0] REG_POISON_ENABLE = 8'h10;
 
   // ECO revision: the poison enable register (ECO 2) and the refusal bound of the response arbiters (ECO 1)
-  localparam bit POISON_REGISTER = 0;
-  localparam bit REFUSAL_CHECK = 0;
+  localparam bit POISON_REGISTER = 1;
+  localparam bit REFUSAL_CHECK = 1;
   localparam int REFUSAL_LIMIT = 7;
 
   typedef struct {
