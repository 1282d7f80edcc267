# Set the written bit when the write register loads instead of at read issue
s/^\( *\)mark_written(/\1-- mark_written(/
/^    -- write the oldest stage$/a\
    if !isundefined(pipe[LATENCY-1].kind) & pipe[LATENCY-1].kind != POP_TOP then\
      mark_written(pipe[LATENCY-1].write_bank, pipe[LATENCY-1].write_level, pipe[LATENCY-1].group);\
    endif;
