s/ | s\.op\.kind = CMD_DISABLE);$/);/
