{
  "plusargs": [
    "+test=workload",
    "+test=backpressure",
    "+test=shapes",
    "+test=dedup",
    "+test=ring,normal",
    "+test=core_reset",
    "+test=ring_reset",
    "+test=both_resets",
    "+test=handshake_sweep",
    "+test=directed",
    "+test=staging",
    "+test=timing"
  ]
}
