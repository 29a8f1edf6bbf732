s/ \& !CommandHeld(command\.channel) \&$/ \&/
