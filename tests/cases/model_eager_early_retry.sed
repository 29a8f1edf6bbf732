/^  if Eager(m) & DataInFlight(m) then return true; end;$/d
