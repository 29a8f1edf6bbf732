/^    PacketDone(e);$/d
s/^          slot\[s\]\.payloadIndex := f\.index;$/&\n          PacketDone(e);/
