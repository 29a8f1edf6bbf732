s/^    message\[m\]\.reread := true;$/    message[m].reread := false;/
