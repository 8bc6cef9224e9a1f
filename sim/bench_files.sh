bench_files() {
  echo rtl/common/zfp_pkg.sv
  find rtl -name '*.sv' ! -name zfp_pkg.sv | sort
  echo tb/zfp_ref_pkg.sv
  echo tb/zfp_bench_pkg.sv
  echo tb/zfp_tb.sv
}

BENCH_RUNS=(
  "+test=workload"
  "+test=vectors"
  "+test=saturation"
  "+test=framing"
  "+test=backpressure +seed=1"
  "+test=backpressure +seed=7"
  "+test=halt_step"
  "+test=halt_rb"
  "+test=halt_count"
  "+test=reset_main"
  "+test=reset_ring"
  "+test=ring_regs"
)

CLK_PERIOD_NS=1.01725
