s/^  EARLY_TIMEOUT: true;/  EARLY_TIMEOUT: false;/
s/^    !blockInReset \& entry\[e\]\.valid \& !EntryBusy(e) \&$/    false \& entry[e].valid \& !EntryBusy(e) \&/
/cover "entry times out with a packet still in flight"/d
