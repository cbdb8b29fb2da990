# laypnr gives setup slack beyond the repair's target back for area and power (set_opt_config -spend_slack, an option of its own)
set_opt_config -spend_slack 1
