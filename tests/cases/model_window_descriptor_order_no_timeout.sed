s/^  SENDER_RULE: READ_AHEAD;/  SENDER_RULE: DESCRIPTOR_ORDER;/
s/^    entry\[e\]\.valid \& !DataInFlight(entry\[e\]\.owner) \&$/    false \& !DataInFlight(entry[e].owner) \&/
/^    cover "drop.*;$/d
/^    cover "drop/,/;$/d
/^    cover "later message sent while an earlier one of its sender waits for a grant"$/,/;$/d
