# laypnr buffers nets over hardened blocks against coupling noise, which no sign-off limit asks for.
# at the top that took 2,800 buffers at global route.
set_signoff_parts -noise_cures 0
