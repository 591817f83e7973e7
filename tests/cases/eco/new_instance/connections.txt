# A fix that needs a cell which the base layers do not hold
net eco_grant_qualified
connect eco_grant_and Y eco_grant_qualified
