# Symira-PRD IHP reference build: synthesized only, at its original slow-corner clock

kind = "block"
kit = "ihp-sg13g2"

# planned about 86,000 cells; this is the ceiling
cells = 172000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# core clock, 125 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0

# sample clock, 30.72 MHz
[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 32.552
