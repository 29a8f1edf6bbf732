/^    if message\[m\]\.phase = EAGER_WAIT then$/,/^      return;$/{
s/^          message\[m\]\.phase := WAITING_RETRY;$/          message[m].phase := DONE;\n          completedOk[m] := true;/
}
