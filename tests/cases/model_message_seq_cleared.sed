s/^    message\[m\]\.phase := DROPPED;$/&\n    seqCounter[SenderOf(m)] := 0;/
