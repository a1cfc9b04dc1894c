# No change of function: the engine's own case, on the spare cells alone
ECO_MODE = metal
