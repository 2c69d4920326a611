// Workload access counters of dsp_core_2k

// Read after scripts/power_counters.sv, which holds the counters and the binds
// that both releases share. The 1024x64 wrapper exists only in dsp_core_2k, so
// its bind stays out of the shared file.
bind sram_1024x64 power_sram_count #(.ADDRESS_BITS(10), .DATA_BITS(64)) u_power_count (.*);
