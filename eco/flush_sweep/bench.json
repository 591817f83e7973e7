{
  "replace": {
    "+test=stream,threshold_flush": "+test=stream,threshold_flush,flush_chain,break_chain",
    "+test=malformed,spill_break": "+test=malformed,spill_break,short_chain,short_chain_late"
  }
}
