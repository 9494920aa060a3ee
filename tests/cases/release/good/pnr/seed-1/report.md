# Place and route report

Summary: worst setup slack 1.41 ns (subsystem.capture_clock[3]), 0 hold violations, 31144 LUT4, 188 DP16KD.
