{
  "plusargs": [
    "+test=workload",
    "+test=backpressure,forced_traffic",
    "+test=shapes",
    "+test=dedup,forced",
    "+test=ring,normal",
    "+test=core_reset,lookup_race",
    "+test=ring_reset,lookup_resets",
    "+test=both_resets",
    "+test=handshake_sweep",
    "+test=directed",
    "+test=staging",
    "+test=timing"
  ]
}
