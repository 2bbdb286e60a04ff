# Place-and-route settings for laypnr

# Aim repairs and reports at sign-off
# Timing then carries the derates and crosstalk margins that the sign-off
# timer applies, so placed slack is not read too kindly.
set_signoff_aim
