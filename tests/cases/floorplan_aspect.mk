# deliberate bad input: a square outline
export CORE_ASPECT_RATIO = 1.0
