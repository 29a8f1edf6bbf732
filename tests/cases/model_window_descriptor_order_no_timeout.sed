s/^  READ_AFTER_GRANT: true;/  READ_AFTER_GRANT: false;/
s/^    entry\[e\]\.valid \& !DataInFlight(entry\[e\]\.owner) \&$/    false \& !DataInFlight(entry[e].owner) \&/
/^    cover "later message sent while an earlier one of its sender waits for a grant"$/,/;$/d
/^    cover "eager packet sent while an earlier message waits for a grant"$/,/;$/d
