# cells added since the grid was built take their supplies by the grid's global connections
global_connect
