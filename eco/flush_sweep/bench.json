{
  "replace": {
    "+test=stream,threshold_flush": "+test=stream,threshold_flush,flush_chain,break_chain"
  }
}
