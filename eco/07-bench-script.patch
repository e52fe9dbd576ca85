--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -4,9 +4,13 @@
 
 root=$(cd "$(dirname "$0")/.." && pwd)
 build=${BUILD_DIR:-$root/build/bench/run}
-design=$root/designs/orbg_top.json
+design=${DESIGN_JSON:-$root/designs/orbg_top.json}
 cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-cd "$root"
+# A description given in DESIGN_JSON names its files from the project's root, as the sign-off command
+# reads them, so the script is then called from there and stays.
+if [ -z "${DESIGN_JSON:-}" ]; then
+  cd "$root"
+fi
 
 # sources and runs
 runs=("$@")
@@ -39,7 +43,7 @@
 total_start=$(date +%s.%N)
 for run in "${runs[@]}"; do
   name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
-  log="$build/$name.log"
+  log="$build/$(echo "$name" | tr / _).log"
   start=$(date +%s.%N)
   # shellcheck disable=SC2086
   "$build/obj/orbg_tb" $run +period_ns=0.678 > "$log" 2>&1 || true
