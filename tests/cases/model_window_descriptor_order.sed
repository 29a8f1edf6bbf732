s/^  SENDER_RULE: READ_AHEAD;/  SENDER_RULE: DESCRIPTOR_ORDER;/
/^    cover "drop.*;$/d
/^    cover "drop/,/;$/d
