{
  "plusargs": [
    "+test=clear_on_read +seed=21"
  ]
}
