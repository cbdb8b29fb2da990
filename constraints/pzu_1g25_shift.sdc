# The 1.25 GHz part shifts scan at 200 MHz, as the 1.125 GHz part does, with the same constraints.
source [file join [file dirname [info script]] pzu_shift.sdc]
