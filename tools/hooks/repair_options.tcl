# Setup repair goes on to every end within reach when the worst one stays
# missed, and runs its longer rounds.
set_opt_config -close_reachable 1 -effort high
