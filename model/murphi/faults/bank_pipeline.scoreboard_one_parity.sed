# Compare only the writes in flight of the issuing read's own parity
s/^    if !isundefined(pipe\[age\].kind) & pipe\[age\].kind != POP_TOP$/    if age % 2 = 1 \& !isundefined(pipe[age].kind) \& pipe[age].kind != POP_TOP/
