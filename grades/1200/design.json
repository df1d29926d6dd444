{
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ]
}
