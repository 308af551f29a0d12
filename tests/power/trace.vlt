`verilator_config

// Only the unit is traced. The benches' own variables would slow the build,
// and OpenROAD's VCD reader stops on their real-valued ones.
tracing_off -scope "wtu_power_idle" -levels 1
tracing_off -scope "wtu_power_workload*"
tracing_on -scope "wtu_power_workload.bench.dut*"
