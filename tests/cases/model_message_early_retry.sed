s/(message\[m\]\.phase = REQUESTING \& !AdmissionInFlight(m))/message[m].phase = REQUESTING/
