{
  "plusargs": [
    "+test=clear_sum +seed=21",
    "+test=clear_edges +seed=22",
    "+test=counter_ctrl +seed=23",
    "+test=clear_resets +seed=24",
    "+test=clear_reset_edges +seed=25"
  ]
}
