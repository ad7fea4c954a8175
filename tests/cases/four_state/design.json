{
  "top": "link_stage",
  "files": ["link_stage.sv"],
  "clocks": [{"port": "clock", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "reset_n", "active": "low", "sync": true},
  "more_resets": []
}
