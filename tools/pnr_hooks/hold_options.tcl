# laypnr pads hold ends that already meet the margin unless told to keep nothing in hand there (-hold_missed_only, an option of its own)
set ::hold_options [list -hold_missed_only]
