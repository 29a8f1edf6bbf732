s/^    message\[m\]\.seq := seqCounter\[SenderOf(m)\];$/    message[m].seq := 1;/
s/^    !senderResetUsed \& resetPlan != NO_RESET \& SenderOf(m) = 0 \&$/    false \& SenderOf(m) = 0 \&/
