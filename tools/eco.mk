# Messages of the router that the ECO's held routing reads

# The router's log line that names a pin without an access point, with the pin after it
ECO_SHUT_PIN_LINE := No access point for
